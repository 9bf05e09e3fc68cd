SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/common/platform.mk

.PHONY: all FORCE
all: group-place

FORCE:

# STAGE HELPERS
# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the digest of
# INPUTS and SETTINGS changes, so a stage reruns on content and not on dates.
stamp = $(STAMP) $(1) $(2) --value='$(strip $(3))'

# $(call log,DIR,NAME) sends a step's output to DIR/logs/NAME.log and shows
# the log's end when the step fails.
log = > $(1)/logs/$(2).log 2>&1 || { tail -30 $(1)/logs/$(2).log; exit 1; }

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# PARTITION tmu_group
include flow/tmu_group/config.mk
include flow/common/trunk_repair.mk

GROUP_DIR := build/$(GROUP)
GROUP_RTL ?= $(call design_files,designs/$(GROUP).json)
GROUP_SDC := flow/$(GROUP)/func.sdc flow/$(GROUP)/shift.sdc
GROUP_MACRO_LIBS := $(foreach macro,$(GROUP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# The partition runs on its own eight cores.
GROUP_CPUS ?= 3-10
GROUP_PIN := taskset -c $(GROUP_CPUS)

group_env = $(platform_env) DONT_USE="$(DONT_USE)" DESIGN=$(GROUP) MACROS="$(GROUP_MACROS)" BUILD_DIR=$(GROUP_DIR) \
  FUNC_SDC=flow/$(GROUP)/func.sdc SHIFT_SDC=flow/$(GROUP)/shift.sdc ASYNC_INPUTS=mrst_n

.PHONY: group-synth group-floorplan group-place group-early group-image group-clean
group-synth: $(GROUP_DIR)/1_synth.v
group-floorplan: $(GROUP_DIR)/2_floorplan.odb
group-place: $(GROUP_DIR)/3_place.odb
group-image: $(GROUP_DIR)/3_place.png

$(GROUP_DIR)/logs $(GROUP_DIR)/reports:
	mkdir -p $@

# Synthesis
$(GROUP_DIR)/1_synth.inputs: FORCE | $(GROUP_DIR)/logs $(GROUP_DIR)/reports
	$(call stamp,$@,$(GROUP_RTL) $(FLOW_COMMON)/synth.tcl $(FLOW_COMMON)/abc_delay.script $(KIT_SLOW_LIB) \
	  $(GROUP_MACRO_LIBS),$(group_synth_env) $(DONT_USE))

$(GROUP_DIR)/1_synth.v: $(GROUP_DIR)/1_synth.inputs
	env $(group_env) $(group_synth_env) SYNTH_DIR=$(GROUP_DIR)/reports SYNTH_NETLIST=$@.tmp \
	  SYNTH_FILES="$(GROUP_RTL)" SYNTH_LIBERTY=$(KIT_SLOW_LIB) SYNTH_MACRO_LIBS="$(GROUP_MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(DONT_USE) sg13g2_slgcp_1" \
	  $(GROUP_PIN) $(YOSYS) -c $(FLOW_COMMON)/synth.tcl $(call log,$(GROUP_DIR),1_synth)
	python3 scripts/synth_report.py $(GROUP_DIR)/reports/synth_stat.json $(KIT_SLOW_LIB) $(GROUP_MACRO_LIBS) | tee $(GROUP_DIR)/reports/1_synth.txt
	mv $@.tmp $@

# Floorplan: netlist, outline and macros, rules, pins, scan flops, grid
group_floorplan_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/rc.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/netlist.tcl $(FLOW_COMMON)/pdn.tcl scripts/floorplan.py \
  scripts/rules.py scripts/pins.py flow/$(GROUP)/floorplan.tcl scripts/check_floorplan.py $(GROUP_SDC)

$(GROUP_DIR)/2_floorplan.inputs: $(GROUP_DIR)/1_synth.v FORCE
	$(call stamp,$@,$< $(group_floorplan_scripts),$(group_floorplan_env) $(group_rules_env) $(group_pins_env) \
	  $(group_scan_env))

$(GROUP_DIR)/2_floorplan.odb: $(GROUP_DIR)/2_floorplan.inputs
	env $(group_env) STAGE_INPUT=$(GROUP_DIR)/1_synth.v STAGE_OUTPUT=$(GROUP_DIR)/2_1_netlist.odb \
	  $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/netlist.tcl $(call log,$(GROUP_DIR),2_1_netlist)
	env $(group_env) $(group_floorplan_env) $(GROUP_PIN) $(OPENROAD_PYTHON) scripts/floorplan.py \
	  $(GROUP_DIR)/2_1_netlist.odb $(GROUP_DIR)/2_2_outline.odb --report $(GROUP_DIR)/reports/2_2_outline.txt \
	  $(call log,$(GROUP_DIR),2_2_outline)
	env $(group_env) $(group_rules_env) $(GROUP_PIN) $(OPENROAD_PYTHON) scripts/rules.py tracks \
	  $(GROUP_DIR)/2_2_outline.odb $(GROUP_DIR)/2_3_tracks.odb --report $(GROUP_DIR)/reports/2_3_tracks.txt \
	  $(call log,$(GROUP_DIR),2_3_tracks)
	env $(group_env) $(group_pins_env) $(GROUP_PIN) $(OPENROAD_PYTHON) scripts/pins.py \
	  $(GROUP_DIR)/2_3_tracks.odb $(GROUP_DIR)/2_4_pins.odb --report $(GROUP_DIR)/reports/2_4_pins.txt \
	  $(call log,$(GROUP_DIR),2_4_pins)
	env $(group_env) $(group_scan_env) STAGE_INPUT=$(GROUP_DIR)/2_4_pins.odb STAGE_OUTPUT=$(GROUP_DIR)/2_5_grid.odb \
	  $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/floorplan.tcl $(call log,$(GROUP_DIR),2_5_grid)
	env $(group_env) $(group_rules_env) $(GROUP_PIN) $(OPENROAD_PYTHON) scripts/rules.py lanes \
	  $(GROUP_DIR)/2_5_grid.odb $@.tmp --report $(GROUP_DIR)/reports/2_6_lanes.txt \
	  $(call log,$(GROUP_DIR),2_6_lanes)
	env $(group_env) $(group_floorplan_env) $(group_rules_env) $(group_pins_env) $(GROUP_PIN) $(OPENROAD_PYTHON) \
	  scripts/check_floorplan.py $@.tmp --report $(GROUP_DIR)/reports/2_7_checks.txt \
	  $(call log,$(GROUP_DIR),2_7_checks)
	mv $@.tmp $@

# Placement: global placement, scan chains, detailed placement, placed timing
group_place_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/rc.tcl flow/$(GROUP)/place.tcl scripts/padding.py scripts/scan_chains.py \
  flow/$(GROUP)/timing.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/repair.tcl $(FLOW_COMMON)/check_sdc.tcl scripts/check_floorplan.py $(GROUP_SDC)

$(GROUP_DIR)/3_place.inputs: $(GROUP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(group_place_scripts),$(group_place_env) $(group_scan_env) $(GROUP_UTILIZATION))

$(GROUP_DIR)/3_place.odb: $(GROUP_DIR)/3_place.inputs
	env $(group_env) $(group_place_env) STAGE_INPUT=$(GROUP_DIR)/2_floorplan.odb \
	  STAGE_OUTPUT=$(GROUP_DIR)/3_1_global.odb $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/place.tcl \
	  $(call log,$(GROUP_DIR),3_1_global)
	env $(group_env) $(group_floorplan_env) $(group_rules_env) $(group_pins_env) $(GROUP_PIN) $(OPENROAD_PYTHON) \
	  scripts/check_floorplan.py $(GROUP_DIR)/3_1_global.odb --utilization $(GROUP_UTILIZATION) \
	  --report $(GROUP_DIR)/reports/3_1_utilization.txt $(call log,$(GROUP_DIR),3_1_utilization)
	env $(group_env) $(group_scan_env) $(GROUP_PIN) $(OPENROAD_PYTHON) scripts/scan_chains.py \
	  $(GROUP_DIR)/3_1_global.odb $(GROUP_DIR)/3_2_scan.odb --report $(GROUP_DIR)/reports/3_2_scan.txt \
	  $(call log,$(GROUP_DIR),3_2_scan)
	env $(group_env) $(group_place_env) STAGE_INPUT=$(GROUP_DIR)/3_2_scan.odb STAGE_OUTPUT=$@.tmp \
	  $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/timing.tcl $(call log,$(GROUP_DIR),3_3_timing)
	env $(group_env) $(group_floorplan_env) $(group_rules_env) $(group_pins_env) $(group_scan_env) \
	  $(GROUP_PIN) $(OPENROAD_PYTHON) scripts/check_floorplan.py $@.tmp --placed --report $(GROUP_DIR)/reports/3_4_checks.txt \
	  $(call log,$(GROUP_DIR),3_4_checks)
	for mode in func shift; do \
	  env $(group_env) STAGE_INPUT=$@.tmp CHECK_SDC=flow/$(GROUP)/$$mode.sdc \
	    $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/check_sdc.tcl $(call log,$(GROUP_DIR),3_5_sdc_$$mode); \
	done
	mv $@.tmp $@

$(GROUP_DIR)/3_place.png: $(GROUP_DIR)/3_place.odb scripts/layout_image.py
	env $(group_env) STAGE_INPUT=$< STAGE_OUTPUT=$(GROUP_DIR)/3_place.def \
	  $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/write_def.tcl $(call log,$(GROUP_DIR),3_6_def)
	$(GROUP_PIN) klayout -zz -r scripts/layout_image.py -rd layout_def=$(GROUP_DIR)/3_place.def -rd png=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(GROUP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	  -rd layers=$(LAYER_PROPERTIES) $(call log,$(GROUP_DIR),3_7_image)

# Floorplan check against faulty copies: each must be seen
group_faults = macro_turned:pins.away.from.the.centre pin_on_north:drv_data.0..is.on.the.north \
  tracks_shifted:tracks.are.not.at chain_cut:chain.3
.PHONY: group-floorplan-faults
group-floorplan-faults: $(GROUP_DIR)/3_place.odb
	mkdir -p $(GROUP_DIR)/faults
	for item in $(group_faults); do \
	  fault=$${item%%:*}; says=$${item#*:}; \
	  $(GROUP_PIN) $(OPENROAD_PYTHON) -exit tests/cases/floorplan_faults.py $$fault $< $(GROUP_DIR)/faults/$$fault.odb \
	    $(call log,$(GROUP_DIR),fault_$$fault); \
	  if env $(group_env) $(group_floorplan_env) $(group_rules_env) $(group_pins_env) $(group_scan_env) \
	    $(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/check_floorplan.py $(GROUP_DIR)/faults/$$fault.odb --placed \
	    --report $(GROUP_DIR)/faults/$$fault.txt > $(GROUP_DIR)/logs/check_$$fault.log 2>&1; then \
	    echo "floorplan check passed the fault $$fault"; exit 1; fi; \
	  grep -q "FAULT.*$$says" $(GROUP_DIR)/faults/$$fault.txt || { echo "fault $$fault not reported as: $$says"; exit 1; }; \
	  echo "fault $$fault seen: $$(grep -m1 FAULT $(GROUP_DIR)/faults/$$fault.txt)"; \
	done

# Clock tree: tree, SRAM clocks and trunk rule, then setup repair at the
# slow corner and hold repair at the fast one
group_cts_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/rc.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/repair.tcl \
  flow/$(GROUP)/cts.tcl flow/$(GROUP)/cts_repair.tcl $(FLOW_COMMON)/report.tcl scripts/padding.py \
  $(FLOW_COMMON)/trunks.tcl $(FLOW_COMMON)/gate_buffers.tcl \
  scripts/check_floorplan.py $(GROUP_SDC)

$(GROUP_DIR)/4_cts.inputs: $(GROUP_DIR)/3_place.odb FORCE
	$(call stamp,$@,$< $(group_cts_scripts),$(group_cts_env) $(group_layers_env) $(group_place_env) \
	  $(group_rules_env))

$(GROUP_DIR)/4_cts.odb: $(GROUP_DIR)/4_cts.inputs
	env $(group_env) $(group_cts_env) $(group_layers_env) $(group_place_env) $(group_rules_env) \
	  STAGE_INPUT=$(GROUP_DIR)/3_place.odb STAGE_OUTPUT=$(GROUP_DIR)/4_1_tree.odb \
	  $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/cts.tcl $(call log,$(GROUP_DIR),4_1_tree)
	env $(group_env) $(group_cts_env) $(group_layers_env) $(group_place_env) \
	  STAGE_INPUT=$(GROUP_DIR)/4_1_tree.odb STAGE_OUTPUT=$@.tmp \
	  $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/cts_repair.tcl $(call log,$(GROUP_DIR),4_2_repair)
	env $(group_env) $(group_floorplan_env) $(group_rules_env) $(group_pins_env) $(group_scan_env) \
	  $(GROUP_PIN) $(OPENROAD_PYTHON) scripts/check_floorplan.py $@.tmp --placed \
	  --report $(GROUP_DIR)/reports/4_3_checks.txt $(call log,$(GROUP_DIR),4_3_checks)
	mv $@.tmp $@

# Global route with repair and antenna diodes
group_global_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/rc.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/repair.tcl \
  $(FLOW_COMMON)/report.tcl $(FLOW_COMMON)/trunks.tcl $(FLOW_COMMON)/block_diodes.tcl flow/$(GROUP)/global_route.tcl scripts/padding.py $(GROUP_SDC)
group_route_all_env = $(group_route_env) $(group_layers_env) $(group_place_env) $(group_cts_env) $(group_final_env)

$(GROUP_DIR)/5_1_global.inputs: $(GROUP_DIR)/4_cts.odb FORCE
	$(call stamp,$@,$< $(group_global_scripts),$(group_route_all_env))

$(GROUP_DIR)/5_1_global.odb: $(GROUP_DIR)/5_1_global.inputs
	env $(group_env) $(group_route_all_env) STAGE_INPUT=$(GROUP_DIR)/4_cts.odb STAGE_OUTPUT=$@.tmp \
	  $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/global_route.tcl $(call log,$(GROUP_DIR),5_1_global)
	mv $@.tmp $@

# Detailed route, trunks first: the trunks alone behind a fence on the
# layers below theirs, with the trunk repair after it, then held as special
# nets while the other nets route around them, then released for a
# finishing route with antenna repair. A
# finishing route that keeps violations is written, and a second router
# session starts from it: the partition's mclk port net kept a short
# against the reserved lane under its pin through every retry of the first
# session, and a new session, with its own pin access, cleared it.
group_detail_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/trunks.tcl \
  $(FLOW_COMMON)/route_trunks.tcl $(FLOW_COMMON)/detailed_route.tcl scripts/trunk_fence.py scripts/hold_trunks.py \
  scripts/padding.py scripts/trunk_repair.py scripts/check_rules.py
group_detail_env = $(group_env) $(group_route_all_env) $(GROUP_RIP_REACH) ECO_NETS= ROUTE_RIP_FIRST= \
  TRUNK_PORTS=$(if $(GROUP_TRUNK_PORTS),1,0)

$(GROUP_DIR)/5_2_route.inputs: $(GROUP_DIR)/5_1_global.odb FORCE
	$(call stamp,$@,$< $(group_detail_scripts),$(group_route_all_env) $(GROUP_RIP_REACH) \
	  ROUNDS=$(GROUP_TRUNK_REPAIR_ROUNDS) ITERATIONS=$(GROUP_TRUNK_REPAIR_ITERATIONS) $(GROUP_TRUNK_REPAIR_REACH) \
	  $(GROUP_TRUNK_REPAIR_MERGE) $(GROUP_TRUNK_PORTS))

$(GROUP_DIR)/5_2_route.odb: $(GROUP_DIR)/5_2_route.inputs
	$(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/trunk_fence.py $(GROUP_DIR)/5_1_global.odb \
	  $(GROUP_DIR)/5_2_fence.txt $(GROUP_FENCE_ARGS) $(call log,$(GROUP_DIR),5_2_0_fence)
	env $(group_detail_env) STAGE_INPUT=$(GROUP_DIR)/5_1_global.odb STAGE_OUTPUT=$(GROUP_DIR)/5_2_1_first.odb \
	  ROUTE_REPORT=5_2_1_trunks TRUNK_FENCE=$(GROUP_DIR)/5_2_fence.txt \
	  $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/route_trunks.tcl $(call log,$(GROUP_DIR),5_2_1_trunks)
	cp $(GROUP_DIR)/5_2_1_first.odb $(GROUP_DIR)/5_2_1_repair.odb
	$(call trunk_repair,GROUP,$(GROUP_DIR)/5_2_1_repair.odb,5_2_1_trunks)
	mv $(GROUP_DIR)/5_2_1_repair.odb $(GROUP_DIR)/5_2_1_trunks.odb
	$(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/hold_trunks.py hold $(GROUP_DIR)/5_2_1_trunks.odb \
	  $(GROUP_DIR)/5_2_2_held.odb $(GROUP_TRUNK_PORTS) $(call log,$(GROUP_DIR),5_2_2_hold)
	env $(group_detail_env) STAGE_INPUT=$(GROUP_DIR)/5_2_2_held.odb STAGE_OUTPUT=$(GROUP_DIR)/5_2_3_signals.odb \
	  ROUTE_REPORT=5_2_3_signals ROUTE_AROUND_TRUNKS=1 \
	  $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(GROUP_DIR),5_2_3_signals)
	$(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/hold_trunks.py release $(GROUP_DIR)/5_2_3_signals.odb \
	  $(GROUP_DIR)/5_2_4_released.odb $(GROUP_DIR)/5_2_1_trunks.odb $(GROUP_TRUNK_PORTS) \
	  $(call log,$(GROUP_DIR),5_2_4_release)
	env $(group_detail_env) STAGE_INPUT=$(GROUP_DIR)/5_2_4_released.odb STAGE_OUTPUT=$(GROUP_DIR)/5_2_5_finish.odb \
	  ROUTE_REPORT=5_2_route ROUTE_AROUND_TRUNKS=0 \
	  $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/detailed_route.tcl > $(GROUP_DIR)/logs/5_2_route.log 2>&1 \
	  || env $(group_detail_env) STAGE_INPUT=$(GROUP_DIR)/5_2_5_finish.odb STAGE_OUTPUT=$(GROUP_DIR)/5_2_5_finish.odb \
	  ROUTE_REPORT=5_2_route_again ROUTE_AROUND_TRUNKS=0 ROUTE_RIP_FIRST=$(GROUP_DIR)/reports/5_2_route_drc.rpt \
	  $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(GROUP_DIR),5_2_route_again)
	mv $(GROUP_DIR)/5_2_5_finish.odb $@

# Repair on the extracted routes: each round extracts, repairs setup, hold,
# slew and capacitance, and routes the changed nets again, until a round
# finds nothing to repair or ECO_ROUNDS have run. Then the trunks that the
# rules script finds off their layers are routed again, for at most
# TRUNK_CLEANUP_ROUNDS rounds.
group_eco_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/rc.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/repair.tcl \
  $(FLOW_COMMON)/report.tcl $(FLOW_COMMON)/trunks.tcl flow/$(GROUP)/extract.tcl $(FLOW_COMMON)/route_repair.tcl $(FLOW_COMMON)/block_diodes.tcl \
  $(FLOW_COMMON)/detailed_route.tcl $(FLOW_COMMON)/trunk_cleanup.tcl scripts/check_rules.py scripts/padding.py \
  scripts/route_detours.py $(GROUP_SDC)

$(GROUP_DIR)/5_route.inputs: $(GROUP_DIR)/5_2_route.odb FORCE
	$(call stamp,$@,$< $(group_eco_scripts),$(group_route_all_env) ECO_ROUNDS=$(ECO_ROUNDS) $(GROUP_DETOUR) $(GROUP_RIP_REACH) \
	  TRUNK_CLEANUP_ROUNDS=$(TRUNK_CLEANUP_ROUNDS))

$(GROUP_DIR)/5_route.odb: $(GROUP_DIR)/5_route.inputs
	cp $(GROUP_DIR)/5_2_route.odb $(GROUP_DIR)/5_3_eco.odb
	rm -f $(GROUP_DIR)/reports/5_3_repair_*.txt
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  env $(group_env) $(group_route_all_env) STAGE_INPUT=$(GROUP_DIR)/5_3_eco.odb SPEF_PREFIX=$(GROUP_DIR)/5_3_route \
	    $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/extract.tcl $(call log,$(GROUP_DIR),5_3_extract_$$round); \
	  env $(group_env) $(group_route_all_env) STAGE_INPUT=$(GROUP_DIR)/5_3_eco.odb SPEF_PREFIX=$(GROUP_DIR)/5_3_route \
	    STAGE_OUTPUT=$(GROUP_DIR)/5_3_repair.odb ECO_REPORT=5_3_repair_$$round ECO_STATUS=$(GROUP_DIR)/5_3_status \
	    ECO_NETS=$(GROUP_DIR)/5_3_nets_$$round.txt REPAIR_HOOKS= \
	    $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/route_repair.tcl $(call log,$(GROUP_DIR),5_3_repair_$$round); \
	  if grep -q clean $(GROUP_DIR)/5_3_status; then break; fi; \
	  env $(group_env) $(group_route_all_env) STAGE_INPUT=$(GROUP_DIR)/5_3_repair.odb STAGE_OUTPUT=$(GROUP_DIR)/5_3_eco.odb \
	    ROUTE_REPORT=5_4_route_$$round ROUTE_AROUND_TRUNKS=0 ECO_NETS=$(GROUP_DIR)/5_3_nets_$$round.txt $(GROUP_RIP_REACH) ROUTE_RIP_FIRST= \
	    $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(GROUP_DIR),5_4_route_$$round); \
	  $(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/route_detours.py $(GROUP_DIR)/5_3_eco.odb \
	    $(GROUP_DIR)/5_3_nets_$$round.txt $(GROUP_DIR)/reports/5_4_detours_$$round.txt $(GROUP_DETOUR) \
	    $(call log,$(GROUP_DIR),5_4_detours_$$round); \
	done
	cat $(GROUP_DIR)/reports/5_3_repair_*.txt
	for round in $$(seq 1 $(TRUNK_CLEANUP_ROUNDS)); do \
	  rm -rf $(GROUP_DIR)/reports/5_5_rules_$$round; status=0; \
	  $(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/check_rules.py partition $(GROUP_DIR)/5_3_eco.odb \
	    $(GROUP_DIR)/reports/5_5_rules_$$round > $(GROUP_DIR)/logs/5_5_rules_$$round.log 2>&1 || status=$$?; \
	  if [ $$status -gt 1 ] || [ ! -s $(GROUP_DIR)/reports/5_5_rules_$$round/summary.rpt ]; then \
	    tail -5 $(GROUP_DIR)/logs/5_5_rules_$$round.log; exit 1; fi; \
	  grep "^trunks" $(GROUP_DIR)/logs/5_5_rules_$$round.log; \
	  if [ ! -s $(GROUP_DIR)/reports/5_5_rules_$$round/trunks.rpt ]; then break; fi; \
	  env $(group_env) $(group_route_all_env) STAGE_INPUT=$(GROUP_DIR)/5_3_eco.odb STAGE_OUTPUT=$(GROUP_DIR)/5_5_cleanup.odb \
	    TRUNK_REPORT=$(GROUP_DIR)/reports/5_5_rules_$$round/trunks.rpt \
	    $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/trunk_cleanup.tcl $(call log,$(GROUP_DIR),5_5_cleanup_$$round); \
	  env $(group_env) $(group_route_all_env) STAGE_INPUT=$(GROUP_DIR)/5_5_cleanup.odb STAGE_OUTPUT=$(GROUP_DIR)/5_3_eco.odb \
	    ROUTE_REPORT=5_5_route_$$round ROUTE_AROUND_TRUNKS=0 ECO_NETS= $(GROUP_RIP_REACH) ROUTE_RIP_FIRST= \
	    $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(GROUP_DIR),5_5_route_$$round); \
	done
	mv $(GROUP_DIR)/5_3_eco.odb $@

# Trunk repair on the routed database (flow/common/trunk_repair.mk): the
# trunks that the rules script names, each routed again alone behind the
# fence with every other net held, in rounds, then with the trunks in their
# way.
group_trunk_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/route_trunks.tcl \
  scripts/trunk_fence.py scripts/trunk_repair.py scripts/hold_trunks.py scripts/check_rules.py scripts/padding.py

$(GROUP_DIR)/5_6_trunks.inputs: $(GROUP_DIR)/5_route.odb FORCE
	$(call stamp,$@,$< $(group_trunk_scripts),$(group_route_all_env) $(GROUP_RIP_REACH) TRUNK_PIN_REACH=$(TRUNK_PIN_REACH) \
	  ROUNDS=$(GROUP_TRUNK_REPAIR_ROUNDS) ITERATIONS=$(GROUP_TRUNK_REPAIR_ITERATIONS) $(GROUP_TRUNK_REPAIR_REACH) \
	  $(GROUP_TRUNK_REPAIR_MERGE) $(GROUP_TRUNK_PORTS))

$(GROUP_DIR)/5_6_trunks.odb: $(GROUP_DIR)/5_6_trunks.inputs
	cp $(GROUP_DIR)/5_route.odb $(GROUP_DIR)/5_6_repair.odb
	$(call trunk_repair,GROUP,$(GROUP_DIR)/5_6_repair.odb,5_6_trunks)
	mv $(GROUP_DIR)/5_6_repair.odb $@

# ECO on the trunk-repaired database: one more repair round on its extracted
# wires, with the partition's hook that buffers a slow driver which sizing
# cannot mend (flow/tmu_group/repair_hooks.tcl). A clean database passes
# unchanged.
group_final_eco_scripts = $(group_eco_scripts) flow/$(GROUP)/repair_hooks.tcl

$(GROUP_DIR)/5_7_eco.inputs: $(GROUP_DIR)/5_6_trunks.odb FORCE
	$(call stamp,$@,$< $(group_final_eco_scripts),$(group_route_all_env) $(GROUP_DETOUR) $(GROUP_RIP_REACH))

$(GROUP_DIR)/5_7_eco.odb: $(GROUP_DIR)/5_7_eco.inputs
	env $(group_env) $(group_route_all_env) STAGE_INPUT=$(GROUP_DIR)/5_6_trunks.odb SPEF_PREFIX=$(GROUP_DIR)/5_7_route \
	  $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/extract.tcl $(call log,$(GROUP_DIR),5_7_extract)
	env $(group_env) $(group_route_all_env) STAGE_INPUT=$(GROUP_DIR)/5_6_trunks.odb SPEF_PREFIX=$(GROUP_DIR)/5_7_route \
	  STAGE_OUTPUT=$(GROUP_DIR)/5_7_repair.odb ECO_REPORT=5_7_repair ECO_STATUS=$(GROUP_DIR)/5_7_status \
	  ECO_NETS=$(GROUP_DIR)/5_7_nets.txt REPAIR_HOOKS=flow/$(GROUP)/repair_hooks.tcl \
	  $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/route_repair.tcl $(call log,$(GROUP_DIR),5_7_repair)
	cat $(GROUP_DIR)/reports/5_7_repair.txt
	if grep -q clean $(GROUP_DIR)/5_7_status; then \
	  cp $(GROUP_DIR)/5_6_trunks.odb $@.tmp; \
	else \
	  env $(group_env) $(group_route_all_env) STAGE_INPUT=$(GROUP_DIR)/5_7_repair.odb STAGE_OUTPUT=$@.tmp \
	    ROUTE_REPORT=5_7_route ROUTE_AROUND_TRUNKS=0 ECO_NETS=$(GROUP_DIR)/5_7_nets.txt $(GROUP_RIP_REACH) ROUTE_RIP_FIRST= \
	    $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(GROUP_DIR),5_7_route); \
	  $(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/route_detours.py $@.tmp $(GROUP_DIR)/5_7_nets.txt \
	    $(GROUP_DIR)/reports/5_7_detours.txt $(GROUP_DETOUR) $(call log,$(GROUP_DIR),5_7_detours); \
	fi
	mv $@.tmp $@

# Finishing: fill, database, DEF and netlist, parasitics at three corners,
# timing of both modes
GROUP_PARASITICS := $(GROUP_DIR)/views/$(GROUP)
group_final_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/report.tcl flow/$(GROUP)/final.tcl \
  flow/$(GROUP)/extract.tcl flow/$(GROUP)/final_timing.tcl $(GROUP_SDC)

$(GROUP_DIR)/6_final.inputs: $(GROUP_DIR)/5_7_eco.odb FORCE
	$(call stamp,$@,$< $(group_final_scripts),$(group_final_env))

$(GROUP_DIR)/6_final.odb: $(GROUP_DIR)/6_final.inputs
	mkdir -p $(GROUP_DIR)/views
	env $(group_env) $(group_final_env) STAGE_INPUT=$(GROUP_DIR)/5_7_eco.odb STAGE_OUTPUT=$@.tmp \
	  DEF_OUTPUT=$(GROUP_DIR)/6_final.def NETLIST_OUTPUT=$(GROUP_PARASITICS).v \
	  $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/final.tcl $(call log,$(GROUP_DIR),6_1_fill)
	env $(group_env) $(group_final_env) STAGE_INPUT=$@.tmp SPEF_PREFIX=$(GROUP_PARASITICS) \
	  $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/extract.tcl $(call log,$(GROUP_DIR),6_2_extract)
	rm -f $(GROUP_DIR)/reports/6_final.txt
	for mode in func shift; do \
	  env $(group_env) STAGE_INPUT=$@.tmp SPEF_PREFIX=$(GROUP_PARASITICS) MODE_SDC=flow/$(GROUP)/$$mode.sdc \
	    $(GROUP_PIN) $(OPENROAD) flow/$(GROUP)/final_timing.tcl $(call log,$(GROUP_DIR),6_3_timing_$$mode); \
	done
	cat $(GROUP_DIR)/reports/6_final.txt
	mv $@.tmp $@

# GDS: the DEF streamed with the kit's cell and SRAM layouts. The layer map
# and technology come from the platform, with LEF paths written for this
# folder at run time. The SRAM LEFs also define the bit-cell kit's cells,
# which have no layout of their own and are never placed.
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_.*
GROUP_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(GROUP_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(GROUP_DIR)/6_final.gds: $(GROUP_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(GROUP_DIR)/klayout.lyt --reference-dir $(GROUP_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(GROUP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
	cp $(LAYER_PROPERTIES) $(GROUP_DIR)/
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(GROUP_PIN) klayout -zz -rd design_name=$(GROUP) -rd in_def=$(GROUP_DIR)/6_final.def \
	  -rd in_files="$(GROUP_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(GROUP_DIR)/klayout.lyt \
	  -rd out_file=$(GROUP_DIR)/6_final.tmp.gds -r $(FLOW_HOME)/util/def2stream.py $(call log,$(GROUP_DIR),6_5_gds)
	mv $(GROUP_DIR)/6_final.tmp.gds $@

# The floorplan picture of the run records: cells coloured by unit, macros
# outlined, no wires
$(GROUP_DIR)/6_units.png: $(GROUP_DIR)/6_final.odb scripts/floorplan_image.py
	$(GROUP_PIN) klayout -zz -r scripts/floorplan_image.py -rd layout_def=$(GROUP_DIR)/6_final.def -rd png=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(GROUP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	  $(call log,$(GROUP_DIR),6_7_units)

$(GROUP_DIR)/6_final.png: $(GROUP_DIR)/6_final.odb scripts/layout_image.py
	$(GROUP_PIN) klayout -zz -r scripts/layout_image.py -rd layout_def=$(GROUP_DIR)/6_final.def -rd png=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(GROUP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	  -rd layers=$(LAYER_PROPERTIES) $(call log,$(GROUP_DIR),6_6_image)

.PHONY: group-cts group-route group-final group-views group-rules group-topmetal2 group-signoff
group-cts: $(GROUP_DIR)/4_cts.odb
group-route: $(GROUP_DIR)/5_7_eco.odb
group-final: $(GROUP_DIR)/6_final.odb $(GROUP_DIR)/6_final.gds $(GROUP_DIR)/6_final.png $(GROUP_DIR)/6_units.png

# Views for the top, from the routed database and its parasitics
group-views: $(GROUP_DIR)/6_final.odb
	$(MAKE) top-views VIEWS_SOURCE=$(GROUP_DIR)/6_final.odb VIEWS_PARASITICS=$(GROUP_PARASITICS)

group-rules: $(GROUP_DIR)/6_final.odb
	$(GROUP_PIN) $(OPENROAD_PYTHON) -exit scripts/check_rules.py partition $< $(GROUP_DIR)/reports/rules

# TopMetal2 belongs to the chip. The check reads the GDS, and a copy with one
# TopMetal2 square is seen to fail.
TOPMETAL2_CHECK = $(PYTHON_EXE) scripts/check_topmetal2.py --map $(PLATFORM_DIR)/sg13g2.map

group-topmetal2: $(GROUP_DIR)/6_final.gds
	$(TOPMETAL2_CHECK) $< --report $(GROUP_DIR)/reports/topmetal2.txt
	mkdir -p build/topmetal2
	$(PYTHON_EXE) tests/cases/topmetal2_fault.py $< build/topmetal2/$(GROUP)_fault.gds
	if $(TOPMETAL2_CHECK) build/topmetal2/$(GROUP)_fault.gds --report build/topmetal2/$(GROUP)_fault.txt; then \
	  echo "TopMetal2 check passed a planted square"; exit 1; fi
	echo "TopMetal2 check fails on a planted square, as it must"

# ANTENNAS ON THE GDS
# check_antennas sees no metal inside a macro, so each level's GDS is read by
# a strict copy of the kit's antenna deck, made at run time: a driver or a
# diode counts only from the layer that joins it to the gate. A metal ratio
# up to ANTENNA_ALLOW against the limit of 200 may stand; any other ratio
# over its limit, any shape of the deck's other rules and a run that stops
# short fail (scripts/antenna_report.py, tests/test_antenna_report.py).
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := build/antenna
ANTENNA_ALLOW := 220
ANTENNA_CPUS ?= 0-2
ANTENNA_THREADS := 3

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 4 || { echo "the strict antenna deck did not take its edits on four lines"; exit 1; }
	mv $@.tmp $@

# $(1): design, $(2): GDS. The deck reads a relative path from the GDS's folder.
define antenna_check
	rm -f $(ANTENNA_DIR)/$(1).lyrdb $(ANTENNA_DIR)/$(1).txt
	taskset -c $(ANTENNA_CPUS) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(1) \
	  -rd report=$(abspath $(ANTENNA_DIR))/$(1).lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(1).log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/$(1).lyrdb $(ANTENNA_DIR)/$(1).log \
	  --limits $(ANTENNA_DECKS)/sg13g2_tech_default.json --allow $(ANTENNA_ALLOW) --out $(ANTENNA_DIR)/$(1).txt
endef

.PHONY: group-antenna
group-antenna: $(GROUP_DIR)/6_final.gds $(ANTENNA_DIR)/strict.drc
	$(call antenna_check,$(GROUP),$<)

group-signoff: $(GROUP_DIR)/6_final.odb $(GROUP_DIR)/6_final.gds
	$(GROUP_PIN) signoff run signoff/$(GROUP).toml $(SIGNOFF_ARGS) --out build/signoff/$(GROUP)

# Early sign-off: constraints in every mode on the placed database
group-early: $(GROUP_DIR)/3_place.odb
	signoff run signoff/$(GROUP).toml --early $<

group-clean:
	rm -rf $(GROUP_DIR)

# The top reads the partition's views from the routed database once there is
# one.
ifneq ($(wildcard $(GROUP_DIR)/6_final.odb),)
VIEWS_SOURCE ?= $(GROUP_DIR)/6_final.odb
VIEWS_PARASITICS ?= $(GROUP_PARASITICS)
endif

include flow/tigress_tmu.mk
include flow/figures.mk
include flow/handoff.mk
include tb/limit_unit.mk
include formal/formal.mk

# TESTS
# Every step runs even after a failure, and the last line counts them.
CI_STEPS := model-tests bench-signoff limit-saturation four-state formal-range group-place group-floorplan-faults group-scan-shift group-early top-early top-scan-shift macro-resets
SIGNOFF_CI_DIR := build/signoff/ci

.PHONY: test model-tests bench-signoff
define run_steps
passed=0; failed=0; \
for step in $(1); do \
  echo "== $$step"; \
  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

test:
	@$(call run_steps,$(CI_STEPS))

model-tests:
	python3 -m pytest -q tests

bench-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_DIR)/$(TOP)
	signoff run signoff/$(GROUP).toml --only lock,design,bench --out $(SIGNOFF_CI_DIR)/$(GROUP)

# Four-state simulation: no control output is unknown after reset, and an
# interrupt status and mask without their reset are seen to fail
.PHONY: four-state
four-state:
	tests/four_state/run.sh build/four_state
	mkdir -p build/four_state/fault
	sed -e "s/irq_status <= '0;/irq_status <= irq_status;/" -e "s/irq_mask <= '0;/irq_mask <= irq_mask;/" \
	  rtl/tmu_interrupt.sv > build/four_state/fault/tmu_interrupt.sv
	if tests/four_state/run.sh build/four_state/fault \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	     | sed 's|rtl/tmu_interrupt.sv|build/four_state/fault/tmu_interrupt.sv|'); then \
	  echo "four-state check passed an unreset interrupt status"; exit 1; fi
	grep -q "irq x" build/four_state/fault/run.log
	echo "four-state check fails on an unreset interrupt status, as it must"

# Scan shift simulation through every chain of the placed partition and of
# the placed top with its four partitions, and a chain cut at its input is
# seen to fail
.PHONY: group-scan-shift top-scan-shift
SCAN_SHIFT_DIR ?= build/scan_shift

# make signoff runs them on the final databases, in a folder of their own.
GROUP_SHIFT_SOURCE ?= $(GROUP_DIR)/3_place.odb
TOP_SHIFT_SOURCE ?= $(TOP_DIR)/3_place.odb

$(SCAN_SHIFT_DIR)/$(GROUP).v: $(GROUP_SHIFT_SOURCE)
	mkdir -p $(SCAN_SHIFT_DIR)
	env STAGE_INPUT=$< STAGE_OUTPUT=$@ $(GROUP_PIN) $(OPENROAD) flow/common/write_netlist.tcl > $(SCAN_SHIFT_DIR)/group_netlist.log 2>&1

$(SCAN_SHIFT_DIR)/$(TOP).v: $(TOP_SHIFT_SOURCE)
	mkdir -p $(SCAN_SHIFT_DIR)
	env $(top_env) STAGE_INPUT=$< STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/common/write_netlist.tcl \
	  > $(SCAN_SHIFT_DIR)/top_netlist.log 2>&1

group-scan-shift: $(SCAN_SHIFT_DIR)/$(GROUP).v
	tests/scan_shift/run.sh group_shift_tb $(SCAN_SHIFT_DIR)/group $<
	sed -e 's/\.SCD(scan_in\[0\])/.SCD(1'"'"'b0)/' -e 's/\.A(scan_in\[0\])/.A(1'"'"'b0)/' $< > $(SCAN_SHIFT_DIR)/$(GROUP)_cut.v
	if cmp -s $< $(SCAN_SHIFT_DIR)/$(GROUP)_cut.v; then echo "no cell takes scan_in[0] to cut"; exit 1; fi
	if tests/scan_shift/run.sh group_shift_tb $(SCAN_SHIFT_DIR)/cut $(SCAN_SHIFT_DIR)/$(GROUP)_cut.v; then \
	  echo "scan shift check passed a cut chain"; exit 1; fi
	grep -q "chain 0 shows no shifted copy" $(SCAN_SHIFT_DIR)/cut/run.log
	echo "scan shift check fails on a cut chain, as it must"

top-scan-shift: $(SCAN_SHIFT_DIR)/$(TOP).v $(SCAN_SHIFT_DIR)/$(GROUP).v
	tests/scan_shift/run.sh top_shift_tb $(SCAN_SHIFT_DIR)/top $^

# Flat timing across the hierarchy: the top's netlist with the partition's
# own netlist in every copy, each mode and corner in its own session.
# FLAT_TOP_PARASITICS and FLAT_GROUP_PARASITICS name each level's SPEF files
# without the corner, once the levels are routed.
.PHONY: flat-timing
FLAT_DIR ?= build/flat_timing
FLAT_TOP_PARASITICS ?=
FLAT_GROUP_PARASITICS ?=

flat_env = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(SCAN_SHIFT_DIR)/$(TOP).v GROUP_NETLIST=$(SCAN_SHIFT_DIR)/$(GROUP).v

flat-timing: $(SCAN_SHIFT_DIR)/$(TOP).v $(SCAN_SHIFT_DIR)/$(GROUP).v
	mkdir -p $(FLAT_DIR)
	if env $(flat_env) CORNER=slow MODE=func PARTITION_LIB=$(VIEWS_DIR)/$(GROUP)_slow.lib \
	    TOP_SPEF=$(if $(FLAT_TOP_PARASITICS),$(FLAT_TOP_PARASITICS)_slow.spef) \
	    GROUP_SPEF=$(if $(FLAT_GROUP_PARASITICS),$(FLAT_GROUP_PARASITICS)_slow.spef) PERIOD_OVERRIDE=5.0 \
	    REPORT=$(FLAT_DIR)/fault.txt sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/fault.log 2>&1; then \
	  echo "flat timing passed a 5 ns mclk"; exit 1; fi
	grep -q "FLAT TIMING FAIL func slow" $(FLAT_DIR)/fault.log
	echo "flat timing fails at a 5 ns mclk, as it must"
	failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  env $(flat_env) CORNER=$$corner MODE=$$mode PARTITION_LIB=$(VIEWS_DIR)/$(GROUP)_$$corner.lib \
	    TOP_SPEF=$(if $(FLAT_TOP_PARASITICS),$(FLAT_TOP_PARASITICS)_$$corner.spef) \
	    GROUP_SPEF=$(if $(FLAT_GROUP_PARASITICS),$(FLAT_GROUP_PARASITICS)_$$corner.spef) REPORT=$(FLAT_DIR)/$${mode}_$$corner.txt \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || failed=1; \
	  tail -1 $(FLAT_DIR)/$${mode}_$$corner.log; \
	done; done; \
	test $$failed -eq 0

# SIGN-OFF
# Both levels from this checkout to GDS, the sign-off command at each level,
# and the project's own checks on the final databases. Every step runs even
# after a failure.
SIGNOFF_STEPS := group-signoff group-rules group-topmetal2 group-antenna top-signoff top-rules top-topmetal2 top-antenna \
  final-flat-timing final-scan-shift final-macro-resets four-state figures handoff formal formal-range limit-saturation
final_netlists = SCAN_SHIFT_DIR=build/scan_shift_final GROUP_SHIFT_SOURCE=$(GROUP_DIR)/6_final.odb \
  TOP_SHIFT_SOURCE=$(TOP_DIR)/6_final.odb

.PHONY: signoff final-flat-timing final-scan-shift
signoff:
	@$(call run_steps,$(SIGNOFF_STEPS))

final-flat-timing: $(GROUP_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	$(MAKE) flat-timing $(final_netlists) FLAT_DIR=build/flat_timing_final \
	  FLAT_GROUP_PARASITICS=$(GROUP_PARASITICS) FLAT_TOP_PARASITICS=$(TOP_PARASITICS)

final-scan-shift: $(GROUP_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	$(MAKE) group-scan-shift top-scan-shift $(final_netlists)

# SRAM INPUTS
# No flop with an asynchronous reset, and no reset port, may reach an SRAM
# macro input through logic alone, since an asynchronous clear would move
# the input inside the macro's hold window. One flop stage further back, the
# data, enable and clear of each flop that reaches a macro input may not
# come from one either, since the flops of one macro input would then take
# a mix of cleared and next values at the edge after a reset falls. At the
# top the partitions' request inputs count as macro inputs, since the
# partition's request register drives its deskew macros. CI reads the
# placed databases, make signoff the final ones.
.PHONY: macro-resets group-macro-resets top-macro-resets final-macro-resets
GROUP_RESETS_SOURCE ?= $(GROUP_DIR)/3_place.odb
TOP_RESETS_SOURCE ?= $(TOP_DIR)/3_place.odb
MACRO_RESETS_CHECK = $(OPENROAD_PYTHON) -exit scripts/check_macro_resets.py

macro-resets: group-macro-resets top-macro-resets

group-macro-resets: $(GROUP_RESETS_SOURCE)
	$(GROUP_PIN) $(MACRO_RESETS_CHECK) $< $(GROUP_DIR)/reports/macro_resets.txt mrst_n

top-macro-resets: $(TOP_RESETS_SOURCE)
	$(TOP_PIN) $(MACRO_RESETS_CHECK) --endpoint=$(GROUP):cfg_* $< $(TOP_DIR)/reports/macro_resets.txt mrst_n hrst_n

final-macro-resets: $(GROUP_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	$(MAKE) macro-resets GROUP_RESETS_SOURCE=$(GROUP_DIR)/6_final.odb TOP_RESETS_SOURCE=$(TOP_DIR)/6_final.odb
