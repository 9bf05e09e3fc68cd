# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR := $(KIT_DIR)/sg13g2_sram

# Layout and timing read the platform's views, which sign-off also reads.
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LAYER_PROPERTIES := $(PLATFORM_DIR)/sg13g2.lyp

# Synthesis and the padding list read the kit's own files.
KIT_CELL_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SLOW_LIB := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# TOOLS
FLOW_THREADS := 8
FLOW_COMMON := flow/common
OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_init -threads $(FLOW_THREADS)
YOSYS := yosys
STAMP := python3 $(FLOW_COMMON)/stamp.py

platform_env = FLOW_THREADS=$(FLOW_THREADS) FLOW_COMMON=$(FLOW_COMMON) PLATFORM_DIR=$(PLATFORM_DIR) \
  SRAM_DIR=$(SRAM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) \
  SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB)
