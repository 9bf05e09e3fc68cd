# TOP tigress_tmu
include flow/tigress_tmu/config.mk

TOP_DIR := build/$(TOP)
TOP_RTL ?= $(call design_files,design.json)
TOP_SDC := flow/$(TOP)/func.sdc flow/$(TOP)/shift.sdc
TOP_SYNTH_LIBS := $(foreach macro,$(GROUP_MACROS) $(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# The top is built after its partition, so it takes twelve of the fifteen
# cores and leaves three for the partition's sign-off and the side checks.
TOP_THREADS := 12
TOP_CPUS ?= 3-14
TOP_PIN := taskset -c $(TOP_CPUS)
TOP_OPENROAD := $(TOP_PIN) openroad -no_init -threads $(TOP_THREADS) -exit
TOP_OPENROAD_PYTHON := $(TOP_PIN) openroad -python -no_init -threads $(TOP_THREADS)

# Partition views
VIEWS_DIR := $(GROUP_DIR)/views
VIEWS_SOURCE ?= $(GROUP_DIR)/3_place.odb
VIEW_ASYNC_PINS := mrst_n
VIEWS_SPEF := $(if $(VIEWS_PARASITICS),$(foreach corner,slow typ fast,$(VIEWS_PARASITICS)_$(corner).spef))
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
	$(call stamp,$@,$(VIEWS_SOURCE) $(VIEWS_SPEF) flow/$(TOP)/views.tcl flow/$(TOP)/partition_views.sdc \
	  scripts/top_views.py $(FLOW_COMMON)/rc.tcl,$(GROUP_MACROS) $(VIEW_ASYNC_PINS))

$(VIEWS_DIR)/$(GROUP).lef: $(VIEWS_DIR)/views.inputs
	env $(top_env) DESIGN=$(GROUP) MACROS="$(GROUP_MACROS)" VIEW_INPUT=$(VIEWS_SOURCE) VIEW_CORNER=slow \
	  VIEW_SDC=flow/$(TOP)/partition_views.sdc VIEW_LEF=$@.tmp VIEW_LIB= \
	  $(TOP_OPENROAD) flow/$(TOP)/views.tcl $(call log,$(TOP_DIR),0_views_lef)
	mv $@.tmp $@

$(VIEWS_DIR)/$(GROUP)_%.lib: $(VIEWS_DIR)/views.inputs
	env $(top_env) DESIGN=$(GROUP) MACROS="$(GROUP_MACROS)" VIEW_INPUT=$(VIEWS_SOURCE) VIEW_CORNER=$* \
	  VIEW_SDC=flow/$(TOP)/partition_views.sdc VIEW_LEF= VIEW_LIB=$@.tmp VIEW_ASYNC_PINS="$(VIEW_ASYNC_PINS)" \
	  VIEW_SPEF=$(if $(VIEWS_PARASITICS),$(VIEWS_PARASITICS)_$*.spef) \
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

# Floorplan: netlist, outline with partitions and macros, rules, pins, scan
# flops, grid
top_floorplan_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/netlist.tcl \
  $(FLOW_COMMON)/pdn.tcl scripts/floorplan.py scripts/top_floorplan.py scripts/rules.py scripts/top_pins.py \
  flow/$(TOP)/floorplan.tcl

$(TOP_DIR)/2_floorplan.inputs: $(TOP_DIR)/1_synth.v $(VIEWS) FORCE
	$(call stamp,$@,$< $(VIEWS) $(top_floorplan_scripts),$(top_floorplan_env) $(top_rules_env) $(top_pins_env) \
	  $(top_scan_env))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.inputs
	env $(top_env) STAGE_INPUT=$(TOP_DIR)/1_synth.v STAGE_OUTPUT=$(TOP_DIR)/2_1_netlist.odb \
	  $(TOP_OPENROAD) $(FLOW_COMMON)/netlist.tcl $(call log,$(TOP_DIR),2_1_netlist)
	env $(top_env) $(top_floorplan_env) $(TOP_OPENROAD_PYTHON) scripts/top_floorplan.py \
	  $(TOP_DIR)/2_1_netlist.odb $(TOP_DIR)/2_2_outline.odb --report $(TOP_DIR)/reports/2_2_outline.txt \
	  $(call log,$(TOP_DIR),2_2_outline)
	env $(top_env) $(top_rules_env) $(TOP_OPENROAD_PYTHON) scripts/rules.py tracks \
	  $(TOP_DIR)/2_2_outline.odb $(TOP_DIR)/2_3_tracks.odb --report $(TOP_DIR)/reports/2_3_tracks.txt \
	  $(call log,$(TOP_DIR),2_3_tracks)
	env $(top_env) $(top_pins_env) $(TOP_OPENROAD_PYTHON) scripts/top_pins.py \
	  $(TOP_DIR)/2_3_tracks.odb $(TOP_DIR)/2_4_pins.odb --report $(TOP_DIR)/reports/2_4_pins.txt \
	  $(call log,$(TOP_DIR),2_4_pins)
	env $(top_env) $(top_scan_env) STAGE_INPUT=$(TOP_DIR)/2_4_pins.odb STAGE_OUTPUT=$(TOP_DIR)/2_5_grid.odb \
	  $(TOP_OPENROAD) flow/$(TOP)/floorplan.tcl $(call log,$(TOP_DIR),2_5_grid)
	env $(top_env) $(top_rules_env) $(TOP_OPENROAD_PYTHON) scripts/rules.py lanes \
	  $(TOP_DIR)/2_5_grid.odb $@.tmp --report $(TOP_DIR)/reports/2_6_lanes.txt \
	  $(call log,$(TOP_DIR),2_6_lanes)
	mv $@.tmp $@

# Placement: stream port cells, global placement, scan chains, the other
# port buffers, detailed placement, placed timing
top_place_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/rc.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/repair.tcl \
  $(FLOW_COMMON)/check_sdc.tcl scripts/top_ports.py flow/$(TOP)/place.tcl scripts/padding.py scripts/scan_chains.py \
  flow/$(TOP)/timing.tcl scripts/top_check.py $(TOP_SDC)

$(TOP_DIR)/3_place.inputs: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(VIEWS) $(top_place_scripts),$(top_floorplan_env) $(top_pins_env) $(top_ports_env) $(top_place_env) \
	  $(top_scan_env))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.inputs
	env $(top_env) $(top_ports_env) $(TOP_OPENROAD_PYTHON) scripts/top_ports.py streams \
	  $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/3_1_strip.odb --report $(TOP_DIR)/reports/3_1_strip.txt \
	  $(call log,$(TOP_DIR),3_1_strip)
	env $(top_env) $(top_place_env) STAGE_INPUT=$(TOP_DIR)/3_1_strip.odb STAGE_OUTPUT=$(TOP_DIR)/3_2_global.odb \
	  $(TOP_OPENROAD) flow/$(TOP)/place.tcl $(call log,$(TOP_DIR),3_2_global)
	env $(top_env) $(top_scan_env) $(TOP_OPENROAD_PYTHON) scripts/scan_chains.py \
	  $(TOP_DIR)/3_2_global.odb $(TOP_DIR)/3_3_scan.odb --report $(TOP_DIR)/reports/3_3_scan.txt \
	  $(call log,$(TOP_DIR),3_3_scan)
	env $(top_env) $(top_ports_env) $(TOP_OPENROAD_PYTHON) scripts/top_ports.py others \
	  $(TOP_DIR)/3_3_scan.odb $(TOP_DIR)/3_4_ports.odb --report $(TOP_DIR)/reports/3_4_ports.txt \
	  $(call log,$(TOP_DIR),3_4_ports)
	env $(top_env) $(top_place_env) STAGE_INPUT=$(TOP_DIR)/3_4_ports.odb STAGE_OUTPUT=$@.tmp \
	  $(TOP_OPENROAD) flow/$(TOP)/timing.tcl $(call log,$(TOP_DIR),3_5_timing)
	env $(top_env) $(top_floorplan_env) $(top_pins_env) $(top_ports_env) $(top_scan_env) $(TOP_OPENROAD_PYTHON) \
	  scripts/top_check.py $@.tmp --report $(TOP_DIR)/reports/3_6_checks.txt $(call log,$(TOP_DIR),3_6_checks)
	for mode in func shift; do \
	  env $(top_env) STAGE_INPUT=$@.tmp CHECK_SDC=flow/$(TOP)/$$mode.sdc \
	    $(TOP_OPENROAD) $(FLOW_COMMON)/check_sdc.tcl $(call log,$(TOP_DIR),3_7_sdc_$$mode); \
	done
	mv $@.tmp $@

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb scripts/layout_image.py
	env $(top_env) STAGE_INPUT=$< STAGE_OUTPUT=$(TOP_DIR)/3_place.def \
	  $(TOP_OPENROAD) $(FLOW_COMMON)/write_def.tcl $(call log,$(TOP_DIR),3_8_def)
	$(TOP_PIN) klayout -zz -r scripts/layout_image.py -rd layout_def=$(TOP_DIR)/3_place.def -rd png=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(VIEWS_DIR)/$(GROUP).lef" \
	  -rd layers=$(LAYER_PROPERTIES) $(call log,$(TOP_DIR),3_9_image)

# Early sign-off: constraints in every mode on the placed database, with the
# partitions by their views
top-early: $(TOP_DIR)/3_place.odb $(VIEWS)
	signoff run signoff/$(TOP).toml --early $<

top-clean:
	rm -rf $(TOP_DIR)

# Clock tree: trees for mclk and hclk with the partitions as sinks, SRAM
# clocks on the register tree and the trunk rule, then setup repair at the
# slow corner and hold repair at the fast one. The trunks route on Metal5
# and TopMetal1. The partitions' pins are balanced against the insertion
# delay of their views only once those come from the partition's tree.
TOP_CTS_INSERTION_DELAY ?= $(if $(VIEWS_PARASITICS),1,0)
top_cts_env = CLOCK_PORT=mclk CTS_ROOT_BUFFER=sg13g2_buf_16 CTS_BUFFERS="sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  CTS_CLUSTER_SIZE=8 CTS_CLUSTER_DIAMETER=60 CTS_BUFFER_DISTANCE=200 CTS_SRAM_REACH=60 HOLD_MARGIN=0.05 \
  CTS_INSERTION_DELAY=$(TOP_CTS_INSERTION_DELAY) CTS_SPLIT_BUFFER=sg13g2_buf_8 \
  CTS_DELAY_CELL=sg13g2_dlygate4sd1_1 CTS_PARTITION_LEAD=0.45 PORT_INPUTS="run_start run_stop scan_in*" \
  PORT_OUTPUTS="scan_out*" TRUNK_ROUTING=Metal5-TopMetal1 TRUNK_NDR=clock_trunk GROUP_FLOW=flow/$(GROUP) \
  TRUNK_PIN_REACH=$(TOP_TRUNK_PIN_REACH) PORT_CLUSTER_REACH=150 PORT_TAP_WINDOW=0.25 \
  PORT_TAP_REACH=300 PORT_TAP_LIMIT=0.35 CTS_LEAF_REACH=200
top_cts_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/rc.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/repair.tcl \
  flow/$(TOP)/cts.tcl flow/$(TOP)/cts_repair.tcl flow/$(TOP)/lift.tcl flow/$(TOP)/strap_rows.tcl \
  $(FLOW_COMMON)/trunks.tcl $(FLOW_COMMON)/gate_buffers.tcl $(FLOW_COMMON)/report.tcl scripts/padding.py \
  $(TOP_SDC)

.PHONY: top-cts
top-cts: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.inputs: $(TOP_DIR)/3_place.odb FORCE
	$(call stamp,$@,$< $(VIEWS) $(top_cts_scripts),$(top_cts_env) $(top_place_env))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.inputs
	env $(top_env) $(top_cts_env) $(top_place_env) STAGE_INPUT=$(TOP_DIR)/3_place.odb \
	  STAGE_OUTPUT=$(TOP_DIR)/4_1_tree.odb $(TOP_OPENROAD) flow/$(TOP)/cts.tcl $(call log,$(TOP_DIR),4_1_tree)
	env $(top_env) $(top_cts_env) $(top_place_env) STAGE_INPUT=$(TOP_DIR)/4_1_tree.odb STAGE_OUTPUT=$@.tmp \
	  $(TOP_OPENROAD) flow/$(TOP)/cts_repair.tcl $(call log,$(TOP_DIR),4_2_repair)
	mv $@.tmp $@

include flow/tigress_tmu/route.mk

# Checks of the routed top: the rules script, TopMetal2 in the GDS, and the
# sign-off run
.PHONY: top-rules top-topmetal2 top-signoff
top-rules: $(TOP_DIR)/6_final.odb
	$(TOP_OPENROAD_PYTHON) -exit scripts/check_rules.py top $< $(TOP_DIR)/reports/rules

# Antennas on the GDS, as in the partition (Makefile, group-antenna)
.PHONY: top-antenna
top-antenna: $(TOP_DIR)/6_final.gds $(ANTENNA_DIR)/strict.drc
	$(call antenna_check,$(TOP),$<)

top-topmetal2: $(TOP_DIR)/6_final.gds
	$(TOPMETAL2_CHECK) $< --report $(TOP_DIR)/reports/topmetal2.txt

top-signoff: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(GROUP_DIR)/6_final.gds $(VIEWS)
	$(TOP_PIN) signoff run signoff/$(TOP).toml -j $(TOP_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(TOP)
