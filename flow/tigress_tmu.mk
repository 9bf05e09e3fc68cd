# TOP tigress_tmu
include flow/tigress_tmu/config.mk

TOP_DIR := build/$(TOP)
TOP_RTL ?= $(call design_files,design.json)
TOP_SDC := flow/$(TOP)/func.sdc flow/$(TOP)/shift.sdc
TOP_SYNTH_LIBS := $(foreach macro,$(GROUP_MACROS) $(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# The top runs on its own four cores.
TOP_THREADS := 4
TOP_CPUS ?= 11-14
TOP_PIN := taskset -c $(TOP_CPUS)
TOP_OPENROAD := $(TOP_PIN) openroad -no_init -threads $(TOP_THREADS) -exit
TOP_OPENROAD_PYTHON := $(TOP_PIN) openroad -python -no_init -threads $(TOP_THREADS)

# Partition views
VIEWS_DIR := $(GROUP_DIR)/views
VIEWS_SOURCE ?= $(GROUP_DIR)/3_place.odb
VIEWS := $(VIEWS_DIR)/$(GROUP).lef $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(GROUP)_$(corner).lib)

top_env = $(platform_env) FLOW_THREADS=$(TOP_THREADS) DONT_USE="$(DONT_USE)" DESIGN=$(TOP) MACROS="$(TOP_MACROS)" \
  PARTITION=$(GROUP) PARTITION_LEF=$(VIEWS_DIR)/$(GROUP).lef PARTITION_LIB_DIR=$(VIEWS_DIR) BUILD_DIR=$(TOP_DIR) \
  FUNC_SDC=flow/$(TOP)/func.sdc SHIFT_SDC=flow/$(TOP)/shift.sdc ASYNC_INPUTS="mrst_n hrst_n"

.PHONY: top-views top-synth top-floorplan top-place top-early top-image top-clean
top-views: $(VIEWS)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-image: $(TOP_DIR)/3_place.png

$(TOP_DIR)/logs $(TOP_DIR)/reports $(VIEWS_DIR):
	mkdir -p $@

# Partition views: abstract from the partition database, one timing model a
# corner, each written in a session with that corner alone.
$(VIEWS_DIR)/views.inputs: FORCE | $(VIEWS_DIR) $(TOP_DIR)/logs
	$(call stamp,$@,$(VIEWS_SOURCE) flow/$(TOP)/views.tcl flow/$(TOP)/partition_views.sdc scripts/top_abstract.py \
	  $(FLOW_COMMON)/rc.tcl,$(GROUP_MACROS))

$(VIEWS_DIR)/$(GROUP).lef: $(VIEWS_DIR)/views.inputs
	env $(top_env) DESIGN=$(GROUP) MACROS="$(GROUP_MACROS)" VIEW_INPUT=$(VIEWS_SOURCE) VIEW_CORNER=slow \
	  VIEW_SDC=flow/$(TOP)/partition_views.sdc VIEW_LEF=$@.tmp VIEW_LIB= \
	  $(TOP_OPENROAD) flow/$(TOP)/views.tcl $(call log,$(TOP_DIR),0_views_lef)
	mv $@.tmp $@

$(VIEWS_DIR)/$(GROUP)_%.lib: $(VIEWS_DIR)/views.inputs
	env $(top_env) DESIGN=$(GROUP) MACROS="$(GROUP_MACROS)" VIEW_INPUT=$(VIEWS_SOURCE) VIEW_CORNER=$* \
	  VIEW_SDC=flow/$(TOP)/partition_views.sdc VIEW_LEF= VIEW_LIB=$@.tmp \
	  $(TOP_OPENROAD) flow/$(TOP)/views.tcl $(call log,$(TOP_DIR),0_views_$*)
	mv $@.tmp $@

# Synthesis: the partition is a black box
$(TOP_DIR)/1_synth.inputs: FORCE | $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(call stamp,$@,$(TOP_RTL) $(FLOW_COMMON)/synth.tcl $(FLOW_COMMON)/abc_delay.script $(KIT_SLOW_LIB) \
	  $(TOP_SYNTH_LIBS),$(top_synth_env) $(DONT_USE))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.inputs
	env $(top_env) $(top_synth_env) SYNTH_DIR=$(TOP_DIR)/reports SYNTH_NETLIST=$@.tmp \
	  SYNTH_FILES="$(TOP_RTL)" SYNTH_LIBERTY=$(KIT_SLOW_LIB) SYNTH_MACRO_LIBS="$(TOP_SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(DONT_USE) sg13g2_slgcp_1" \
	  $(TOP_PIN) $(YOSYS) -c $(FLOW_COMMON)/synth.tcl $(call log,$(TOP_DIR),1_synth)
	python3 scripts/synth_report.py $(TOP_DIR)/reports/synth_stat.json $(KIT_SLOW_LIB) $(TOP_SYNTH_LIBS) \
	  --blackbox=$(GROUP) | tee $(TOP_DIR)/reports/1_synth.txt
	mv $@.tmp $@

top-clean:
	rm -rf $(TOP_DIR)
