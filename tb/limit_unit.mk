# LIMIT CHECK UNIT BENCH
LIMIT_UNIT_DIR := build/limit_unit
LIMIT_UNIT_CPUS ?= 0-2
LIMIT_UNIT_THREADS ?= 3
LIMIT_UNIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LIMIT_UNIT_SOURCES := $(LIMIT_UNIT_CELLS)/sg13g2_udp.v $(LIMIT_UNIT_CELLS)/sg13g2_stdcell.v \
  rtl/tmu_clock_gate.sv rtl/tmu_limit_check.sv tb/tmu_limit_check_tb.sv
LIMIT_UNIT_BENCH := $(LIMIT_UNIT_DIR)/obj/tmu_limit_check_tb
LIMIT_UNIT_TIMEOUT := 600

.PHONY: limit-saturation

# The kit's cell models carry specify blocks, which Verilator skips.
$(LIMIT_UNIT_BENCH): $(LIMIT_UNIT_SOURCES) tb/limit_unit.mk
	mkdir -p $(LIMIT_UNIT_DIR)
	taskset -c $(LIMIT_UNIT_CPUS) verilator --binary -j $(LIMIT_UNIT_THREADS) -Wno-SPECIFYIGN \
	  --top-module tmu_limit_check_tb --Mdir $(LIMIT_UNIT_DIR)/obj -o tmu_limit_check_tb \
	  $(LIMIT_UNIT_SOURCES) > $(LIMIT_UNIT_DIR)/build.log 2>&1 \
	  || { tail -30 $(LIMIT_UNIT_DIR)/build.log; exit 1; }

# A fail counter is driven past 2^24-1 at the limit check's own ports, since
# the top-level bench cannot send 16.7 M failing results in its time. The
# second run expects saturation one count lower and must fail.
limit-saturation: $(LIMIT_UNIT_BENCH)
	timeout $(LIMIT_UNIT_TIMEOUT) taskset -c $(LIMIT_UNIT_CPUS) $(LIMIT_UNIT_BENCH) \
	  > $(LIMIT_UNIT_DIR)/run.log 2>&1 || { tail -30 $(LIMIT_UNIT_DIR)/run.log; exit 1; }
	grep "^PASS tmu_limit_check_tb" $(LIMIT_UNIT_DIR)/run.log
	! grep "^FAIL" $(LIMIT_UNIT_DIR)/run.log
	if timeout $(LIMIT_UNIT_TIMEOUT) taskset -c $(LIMIT_UNIT_CPUS) $(LIMIT_UNIT_BENCH) +expect_saturation=16777214 \
	    > $(LIMIT_UNIT_DIR)/fault.log 2>&1; then \
	  echo "limit unit bench passed with saturation expected at 16777214"; exit 1; fi
	grep "^FAIL saturation: FAIL of pin 5 reads 16777215, expected 16777214" $(LIMIT_UNIT_DIR)/fault.log
	grep "FAIL tmu_limit_check_tb: " $(LIMIT_UNIT_DIR)/fault.log
	echo "limit unit bench fails with saturation expected at 16777214, as it must"
