# FIGURES
# Figures of the final databases that the sign-off command does not give:
# the partition's utilization at global placement, clock insertion delay and
# skew at three corners, and the top's nets across the cuts at the log
# macros with the detour of its longest nets. Each script also runs on a
# faulty copy, where it must fail.
FIGURES_DIR ?= build/figures
FIGURES_GROUP_DIR ?= $(GROUP_DIR)
FIGURES_TOP_DIR ?= $(TOP_ROUTE_DIR)
FIGURES_CORNERS := slow typ fast
FIGURES_STEPS := figures-utilization figures-clocks figures-wiring

figures_group_env = $(group_env) LEVEL=partition CLOCKS=mclk DATABASE=$(FIGURES_GROUP_DIR)/6_final.odb \
  SPEF_PREFIX=$(FIGURES_GROUP_DIR)/views/$(GROUP)
figures_top_env = $(top_env) LEVEL=top CLOCKS="mclk hclk" PARTITION_LIB_DIR=$(FIGURES_GROUP_DIR)/views \
  DATABASE=$(FIGURES_TOP_DIR)/6_final.odb SPEF_PREFIX=$(FIGURES_TOP_DIR)/6_final
figures_flat_env = $(figures_top_env) LEVEL=flat MACROS="$(GROUP_MACROS) $(TOP_MACROS)" \
  GROUP_NETLIST=$(FIGURES_GROUP_DIR)/views/$(GROUP).v TOP_NETLIST=$(FIGURES_TOP_DIR)/6_final.v \
  GROUP_SPEF_PREFIX=$(FIGURES_GROUP_DIR)/views/$(GROUP)

.PHONY: figures $(FIGURES_STEPS)
figures:
	@$(call run_steps,$(FIGURES_STEPS))

$(FIGURES_DIR)/logs $(FIGURES_DIR)/faults:
	mkdir -p $@

# Utilization at global placement, and a copy that lost a quarter of its
# cells
figures-utilization: $(FIGURES_GROUP_DIR)/6_final.odb | $(FIGURES_DIR)/logs $(FIGURES_DIR)/faults
	$(GROUP_PIN) $(OPENROAD_PYTHON) -exit tests/cases/fig_faults.py cells_removed $(FIGURES_GROUP_DIR)/3_1_global.odb \
	  $(FIGURES_DIR)/faults/cells_removed.odb $(call log,$(FIGURES_DIR),fault_cells_removed)
	if $(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/fig_utilization.py $(FIGURES_DIR)/faults/cells_removed.odb \
	    --target $(GROUP_UTILIZATION) --report $(FIGURES_DIR)/faults/utilization.txt \
	    > $(FIGURES_DIR)/logs/check_cells_removed.log 2>&1; then \
	  echo "utilization passed a partition without a quarter of its cells"; exit 1; fi
	grep -q "FIGURES FAIL utilization: utilization .* is outside" $(FIGURES_DIR)/logs/check_cells_removed.log
	echo "utilization fails without a quarter of the cells, as it must"
	$(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/fig_utilization.py $(FIGURES_GROUP_DIR)/3_1_global.odb \
	  --target $(GROUP_UTILIZATION) --report $(FIGURES_DIR)/utilization.txt $(call log,$(FIGURES_DIR),utilization)
	grep FIGURE $(FIGURES_DIR)/utilization.txt

# Clock arrivals at the partition, at the top and flat at each corner, and
# a partition copy with one flop off its clock net
figures-clocks: $(FIGURES_GROUP_DIR)/6_final.odb $(FIGURES_TOP_DIR)/6_final.odb | $(FIGURES_DIR)/logs $(FIGURES_DIR)/faults
	$(GROUP_PIN) $(OPENROAD_PYTHON) -exit tests/cases/fig_faults.py clock_cut $(FIGURES_GROUP_DIR)/6_final.odb \
	  $(FIGURES_DIR)/faults/clock_cut.odb $(call log,$(FIGURES_DIR),fault_clock_cut)
	if env $(figures_group_env) CORNER=slow DATABASE=$(FIGURES_DIR)/faults/clock_cut.odb \
	    REPORT=$(FIGURES_DIR)/faults/clocks.txt $(GROUP_PIN) $(OPENROAD) scripts/fig_clocks.tcl \
	    > $(FIGURES_DIR)/logs/check_clock_cut.log 2>&1; then \
	  echo "clock figures passed a flop without its clock"; exit 1; fi
	grep -q "FIGURES FAIL clocks partition slow: 1 of .* have no clock arrival" $(FIGURES_DIR)/logs/check_clock_cut.log
	echo "clock figures fail on a flop without its clock, as they must"
	failed=0; \
	for corner in $(FIGURES_CORNERS); do \
	  env $(figures_group_env) CORNER=$$corner REPORT=$(FIGURES_DIR)/clocks_partition_$$corner.txt \
	    $(GROUP_PIN) $(OPENROAD) scripts/fig_clocks.tcl > $(FIGURES_DIR)/logs/clocks_partition_$$corner.log 2>&1 || failed=1; \
	  env $(figures_top_env) CORNER=$$corner REPORT=$(FIGURES_DIR)/clocks_top_$$corner.txt \
	    $(TOP_OPENROAD) scripts/fig_clocks.tcl > $(FIGURES_DIR)/logs/clocks_top_$$corner.log 2>&1 || failed=1; \
	  env $(figures_flat_env) CORNER=$$corner REPORT=$(FIGURES_DIR)/clocks_flat_$$corner.txt \
	    $(TOP_PIN) sta -no_init -exit scripts/fig_clocks.tcl > $(FIGURES_DIR)/logs/clocks_flat_$$corner.log 2>&1 || failed=1; \
	done; \
	grep -h -e "^FIGURE" -e "FIGURES FAIL" -e "Error" $(FIGURES_DIR)/logs/clocks_*.log || true; \
	test $$failed -eq 0

# Cuts at the log macros and detours at the top, and a copy with its
# longest net unrouted
figures-wiring: $(FIGURES_TOP_DIR)/6_final.odb | $(FIGURES_DIR)/logs $(FIGURES_DIR)/faults
	$(TOP_OPENROAD_PYTHON) -exit tests/cases/fig_faults.py wire_removed $(FIGURES_TOP_DIR)/6_final.odb \
	  $(FIGURES_DIR)/faults/wire_removed.odb $(call log,$(FIGURES_DIR),fault_wire_removed)
	if env $(top_env) $(top_floorplan_env) $(TOP_OPENROAD_PYTHON) -exit scripts/fig_wiring.py \
	    $(FIGURES_DIR)/faults/wire_removed.odb --report $(FIGURES_DIR)/faults/wiring.txt \
	    > $(FIGURES_DIR)/logs/check_wire_removed.log 2>&1; then \
	  echo "wiring figures passed an unrouted net"; exit 1; fi
	grep -q "FIGURES FAIL wiring: 1 of .* have no routed wire" $(FIGURES_DIR)/logs/check_wire_removed.log
	echo "wiring figures fail on an unrouted net, as they must"
	env $(top_env) $(top_floorplan_env) $(TOP_OPENROAD_PYTHON) -exit scripts/fig_wiring.py $(FIGURES_TOP_DIR)/6_final.odb \
	  --report $(FIGURES_DIR)/wiring.txt $(call log,$(FIGURES_DIR),wiring)
	grep FIGURE $(FIGURES_DIR)/wiring.txt
