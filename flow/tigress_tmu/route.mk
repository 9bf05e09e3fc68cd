# The stages read TOP_ROUTE_INPUT and write to TOP_ROUTE_DIR, so that a copy
# of the clock tree database can be taken through them in a folder of its
# own.
TOP_ROUTE_DIR ?= $(TOP_DIR)
TOP_ROUTE_INPUT ?= $(TOP_DIR)/4_cts.odb
TOP_PARTITION_GDS ?= $(GROUP_DIR)/6_final.gds
TOP_ROUTE_PIN := $(TOP_PIN)
TOP_ROUTE_OPENROAD := $(TOP_OPENROAD)

top_stage_env = $(top_env) BUILD_DIR=$(TOP_ROUTE_DIR)
top_route_all_env = $(top_route_env) $(top_cts_env) $(top_place_env) $(top_final_env)
TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(VIEWS_DIR)/$(GROUP).lef

.PHONY: top-route top-final
top-route: $(TOP_ROUTE_DIR)/5_route.odb
top-final: $(TOP_ROUTE_DIR)/6_final.odb $(TOP_ROUTE_DIR)/6_final.gds $(TOP_ROUTE_DIR)/6_final.png $(TOP_ROUTE_DIR)/6_units.png

# Global route: diodes at the partitions' pins, global route with repair
# and antenna diodes
top_global_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/rc.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/repair.tcl \
  $(FLOW_COMMON)/report.tcl $(FLOW_COMMON)/trunks.tcl flow/$(TOP)/lift.tcl $(FLOW_COMMON)/block_diodes.tcl flow/$(TOP)/global_route.tcl scripts/padding.py \
  $(TOP_SDC)

$(TOP_ROUTE_DIR)/5_1_global.inputs: $(TOP_ROUTE_INPUT) FORCE
	mkdir -p $(TOP_ROUTE_DIR)/logs $(TOP_ROUTE_DIR)/reports
	$(call stamp,$@,$< $(VIEWS) $(top_global_scripts),$(top_route_all_env))

$(TOP_ROUTE_DIR)/5_1_global.odb: $(TOP_ROUTE_DIR)/5_1_global.inputs
	env $(top_stage_env) $(top_route_all_env) STAGE_INPUT=$(TOP_ROUTE_INPUT) STAGE_OUTPUT=$@.tmp \
	  $(TOP_ROUTE_OPENROAD) flow/$(TOP)/global_route.tcl $(call log,$(TOP_ROUTE_DIR),5_1_global)
	mv $@.tmp $@

# Detailed route, trunks first, with a second session after a finishing
# route that keeps violations, as in the partition. The trunk and signal
# passes take about an hour each: each leaves a key with the digest of the
# stage's inputs, and a rerun on the same inputs starts after the last pass
# whose key matches.
top_detail_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/trunks.tcl \
  $(FLOW_COMMON)/route_trunks.tcl $(FLOW_COMMON)/detailed_route.tcl scripts/trunk_fence.py scripts/hold_trunks.py \
  scripts/trunk_repair.py scripts/check_rules.py scripts/padding.py
top_detail_env = $(top_stage_env) $(top_route_all_env) $(TOP_RIP_REACH) ECO_NETS= ROUTE_RIP_FIRST= \
  TRUNK_PORTS=$(if $(TOP_TRUNK_PORTS),1,0) TRUNK_GUIDE_GROW=$(TOP_TRUNK_GUIDE_GROW)
top_trunk_settings = AROUND_ANTENNAS=$(TOP_AROUND_ANTENNAS) TRUNK_GUIDE_GROW=$(TOP_TRUNK_GUIDE_GROW) $(TOP_TRUNK_PIN_REACH) $(TOP_TRUNK_MACRO_CLEARANCE) $(TOP_RIP_REACH) $(TOP_TRUNK_PORTS) \
  TRUNK_REPAIR_ROUNDS=$(TOP_TRUNK_REPAIR_ROUNDS) $(TOP_TRUNK_REPAIR_REACH) $(TOP_TRUNK_REPAIR_MERGE) \
  TRUNK_REPAIR_ITERATIONS=$(TOP_TRUNK_REPAIR_ITERATIONS)

# Trunk repair at this level (flow/common/trunk_repair.mk)
TOP_REPAIR_DIR = $(TOP_ROUTE_DIR)
TOP_REPAIR_PIN = $(TOP_ROUTE_PIN)
TOP_REPAIR_OPENROAD = $(TOP_ROUTE_OPENROAD)
TOP_REPAIR_ENV = $(top_detail_env)
TOP_FENCE_ARGS = $(TOP_TRUNK_PIN_REACH) $(TOP_TRUNK_MACRO_CLEARANCE) $(TOP_TRUNK_PORTS)
TOP_RULES_LEVEL := top

$(TOP_ROUTE_DIR)/5_2_route.inputs: $(TOP_ROUTE_DIR)/5_1_global.odb FORCE
	$(call stamp,$@,$< $(VIEWS) $(top_detail_scripts),$(top_route_all_env) $(top_trunk_settings))

$(TOP_ROUTE_DIR)/5_2_route.odb: $(TOP_ROUTE_DIR)/5_2_route.inputs
	key=$$(head -c 64 $<); \
	if [ "$$(cat $(TOP_ROUTE_DIR)/5_2_2_held.key 2>/dev/null)" = "$$key" ] && [ -f $(TOP_ROUTE_DIR)/5_2_2_held.odb ] \
	  && [ -f $(TOP_ROUTE_DIR)/5_2_1_trunks.odb ]; then \
	  echo "5_2_route: trunks already routed on these inputs, kept"; \
	else \
	  rm -f $(TOP_ROUTE_DIR)/5_2_2_held.key $(TOP_ROUTE_DIR)/5_2_3_signals.key; \
	  if [ "$$(cat $(TOP_ROUTE_DIR)/5_2_1_first.key 2>/dev/null)" = "$$key" ] && [ -f $(TOP_ROUTE_DIR)/5_2_1_first.odb ]; then \
	    echo "5_2_route: trunks' own route already made on these inputs, kept"; \
	  else \
	    $(TOP_ROUTE_PIN) $(OPENROAD_PYTHON) -exit scripts/trunk_fence.py $(TOP_ROUTE_DIR)/5_1_global.odb \
	      $(TOP_ROUTE_DIR)/5_2_fence.txt $(TOP_TRUNK_PIN_REACH) $(TOP_TRUNK_MACRO_CLEARANCE) $(TOP_TRUNK_PORTS) \
	      $(call log,$(TOP_ROUTE_DIR),5_2_0_fence); \
	    env $(top_detail_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_1_global.odb STAGE_OUTPUT=$(TOP_ROUTE_DIR)/5_2_1_first.odb \
	      ROUTE_REPORT=5_2_1_trunks TRUNK_FENCE=$(TOP_ROUTE_DIR)/5_2_fence.txt \
	      $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/route_trunks.tcl $(call log,$(TOP_ROUTE_DIR),5_2_1_trunks); \
	    echo $$key > $(TOP_ROUTE_DIR)/5_2_1_first.key; \
	  fi; \
	  cp $(TOP_ROUTE_DIR)/5_2_1_first.odb $(TOP_ROUTE_DIR)/5_2_1_repair.odb; \
	  $(call trunk_repair,TOP,$(TOP_ROUTE_DIR)/5_2_1_repair.odb,5_2_1_trunks); \
	  mv $(TOP_ROUTE_DIR)/5_2_1_repair.odb $(TOP_ROUTE_DIR)/5_2_1_trunks.odb; \
	  $(TOP_ROUTE_PIN) $(OPENROAD_PYTHON) -exit scripts/hold_trunks.py hold $(TOP_ROUTE_DIR)/5_2_1_trunks.odb \
	    $(TOP_ROUTE_DIR)/5_2_2_held.odb $(TOP_TRUNK_PORTS) $(call log,$(TOP_ROUTE_DIR),5_2_2_hold); \
	  echo $$key > $(TOP_ROUTE_DIR)/5_2_2_held.key; \
	fi
	key=$$(head -c 64 $<); \
	if [ "$$(cat $(TOP_ROUTE_DIR)/5_2_3_signals.key 2>/dev/null)" = "$$key" ] && [ -f $(TOP_ROUTE_DIR)/5_2_3_signals.odb ]; then \
	  echo "5_2_route: signals already routed on these inputs, kept"; \
	else \
	  env $(top_detail_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_2_2_held.odb STAGE_OUTPUT=$(TOP_ROUTE_DIR)/5_2_3_signals.odb \
	    ROUTE_REPORT=5_2_3_signals ROUTE_AROUND_TRUNKS=1 AROUND_ANTENNAS=$(TOP_AROUND_ANTENNAS) \
	    $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(TOP_ROUTE_DIR),5_2_3_signals); \
	  echo $$key > $(TOP_ROUTE_DIR)/5_2_3_signals.key; \
	fi
	$(TOP_ROUTE_PIN) $(OPENROAD_PYTHON) -exit scripts/hold_trunks.py release $(TOP_ROUTE_DIR)/5_2_3_signals.odb \
	  $(TOP_ROUTE_DIR)/5_2_4_released.odb $(TOP_ROUTE_DIR)/5_2_1_trunks.odb $(TOP_TRUNK_PORTS) \
	  $(call log,$(TOP_ROUTE_DIR),5_2_4_release)
	env $(top_detail_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_2_4_released.odb STAGE_OUTPUT=$(TOP_ROUTE_DIR)/5_2_5_finish.odb \
	  ROUTE_REPORT=5_2_route ROUTE_AROUND_TRUNKS=0 \
	  $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/detailed_route.tcl > $(TOP_ROUTE_DIR)/logs/5_2_route.log 2>&1 \
	  || env $(top_detail_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_2_5_finish.odb \
	  STAGE_OUTPUT=$(TOP_ROUTE_DIR)/5_2_5_finish.odb ROUTE_REPORT=5_2_route_again ROUTE_AROUND_TRUNKS=0 ROUTE_RIP_FIRST=$(TOP_ROUTE_DIR)/reports/5_2_route_drc.rpt \
	  $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(TOP_ROUTE_DIR),5_2_route_again)
	$(call trunk_repair,TOP,$(TOP_ROUTE_DIR)/5_2_5_finish.odb,5_2_5_finish)
	mv $(TOP_ROUTE_DIR)/5_2_5_finish.odb $@

# Repair on the extracted routes, in rounds as in the partition
top_eco_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/rc.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/repair.tcl \
  $(FLOW_COMMON)/report.tcl flow/$(TOP)/lift.tcl flow/$(TOP)/repair_hooks.tcl flow/$(GROUP)/extract.tcl \
  $(FLOW_COMMON)/route_repair.tcl $(FLOW_COMMON)/trunks.tcl $(FLOW_COMMON)/detailed_route.tcl scripts/padding.py \
  scripts/route_detours.py $(FLOW_COMMON)/trunk_cleanup.tcl scripts/check_rules.py $(FLOW_COMMON)/eco.tcl $(FLOW_COMMON)/block_diodes.tcl \
  $(FLOW_COMMON)/route_fix.tcl $(FLOW_COMMON)/electrical_fix.tcl $(TOP_RIP_NETS) $(TOP_SDC)

# The route of a repair round or of the fix stage: database $(1) to $(2),
# reports and logs named after $(3), the changed nets in file $(4). With
# TOP_ECO_HOLD_TRUNKS = 1 it is made as the main route is: the changed nets
# routed around the held trunks, then the trunks released and the route
# finished (antennas, last violations) with them as ordinary nets.
# Otherwise the router may take a trunk off its fence to clear a violation
# (r21: 26 shapes more over the rounds).
define top_eco_route
if [ "$(TOP_ECO_HOLD_TRUNKS)" = 1 ]; then \
  $(TOP_ROUTE_PIN) $(OPENROAD_PYTHON) -exit scripts/hold_trunks.py hold $(1) $(TOP_ROUTE_DIR)/$(3)_held.odb \
    $(TOP_TRUNK_PORTS) --unwired $(call log,$(TOP_ROUTE_DIR),$(3)_hold); \
  env $(top_stage_env) $(top_route_all_env) $(top_eco_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/$(3)_held.odb \
    STAGE_OUTPUT=$(TOP_ROUTE_DIR)/$(3)_around.odb ROUTE_REPORT=$(3)_around ROUTE_AROUND_TRUNKS=1 \
    ECO_NETS=$(4) $(TOP_RIP_REACH) ROUTE_RIP_FIRST= \
    $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(TOP_ROUTE_DIR),$(3)_around); \
  $(TOP_ROUTE_PIN) $(OPENROAD_PYTHON) -exit scripts/hold_trunks.py release $(TOP_ROUTE_DIR)/$(3)_around.odb \
    $(TOP_ROUTE_DIR)/$(3)_released.odb $(1) $(TOP_TRUNK_PORTS) $(call log,$(TOP_ROUTE_DIR),$(3)_release); \
  rm -f $(TOP_ROUTE_DIR)/$(3)_held.odb $(TOP_ROUTE_DIR)/$(3)_around.odb; \
  route_input=$(TOP_ROUTE_DIR)/$(3)_released.odb; \
else \
  route_input=$(1); \
fi; \
env $(top_stage_env) $(top_route_all_env) $(top_eco_env) STAGE_INPUT=$$route_input \
  STAGE_OUTPUT=$(2) ROUTE_REPORT=$(3) ROUTE_AROUND_TRUNKS=0 \
  ECO_NETS=$(4) $(TOP_RIP_REACH) ROUTE_RIP_FIRST= \
  $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(TOP_ROUTE_DIR),$(3)); \
rm -f $(TOP_ROUTE_DIR)/$(3)_released.odb
endef

# A repair round: extraction, repair on the extracted routes, a route of
# the changed nets and their detours, until a round finds nothing to fix
define top_eco_rounds
for round in $$(seq $(1) $(2)); do \
  env $(top_stage_env) $(top_route_all_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_3_eco.odb \
    SPEF_PREFIX=$(TOP_ROUTE_DIR)/5_3_route $(TOP_ROUTE_OPENROAD) flow/$(GROUP)/extract.tcl \
    $(call log,$(TOP_ROUTE_DIR),5_3_extract_$$round); \
  env $(top_stage_env) $(top_route_all_env) $(top_eco_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_3_eco.odb \
    SPEF_PREFIX=$(TOP_ROUTE_DIR)/5_3_route STAGE_OUTPUT=$(TOP_ROUTE_DIR)/5_3_repair.odb \
    ECO_REPORT=5_3_repair_$$round ECO_STATUS=$(TOP_ROUTE_DIR)/5_3_status \
    ECO_NETS=$(TOP_ROUTE_DIR)/5_3_nets_$$round.txt REPAIR_HOOKS=flow/$(TOP)/repair_hooks.tcl \
    $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/route_repair.tcl $(call log,$(TOP_ROUTE_DIR),5_3_repair_$$round); \
  if grep -q clean $(TOP_ROUTE_DIR)/5_3_status; then break; fi; \
  $(call top_eco_route,$(TOP_ROUTE_DIR)/5_3_repair.odb,$(TOP_ROUTE_DIR)/5_4_routed.odb,5_4_route_$${round},$(TOP_ROUTE_DIR)/5_3_nets_$${round}.txt); \
  $(TOP_ROUTE_PIN) $(OPENROAD_PYTHON) -exit scripts/route_detours.py $(TOP_ROUTE_DIR)/5_4_routed.odb \
    $(TOP_ROUTE_DIR)/5_3_nets_$$round.txt $(TOP_ROUTE_DIR)/reports/5_4_detours_$$round.txt $(TOP_DETOUR) \
    --before $(TOP_ROUTE_DIR)/5_3_eco.odb $(call log,$(TOP_ROUTE_DIR),5_4_detours_$$round); \
  mv $(TOP_ROUTE_DIR)/5_4_routed.odb $(TOP_ROUTE_DIR)/5_3_eco.odb; \
done
endef

$(TOP_ROUTE_DIR)/5_route.inputs: $(TOP_ROUTE_DIR)/5_2_route.odb FORCE
	$(call stamp,$@,$< $(VIEWS) $(top_eco_scripts) $(top_detail_scripts),$(top_route_all_env) $(top_eco_env) ECO_ROUNDS=$(TOP_ECO_ROUNDS) FIX_ECO_ROUNDS=$(TOP_FIX_ECO_ROUNDS) $(TOP_DETOUR) $(TOP_RIP_REACH) \
	  TRUNK_CLEANUP_ROUNDS=$(TOP_TRUNK_CLEANUP_ROUNDS) FIX_CORNERS="$(TOP_FIX_CORNERS)" $(top_fix_env) \
	  ECO_TRUNK_REPAIR=$(TOP_ECO_TRUNK_REPAIR) ECO_HOLD_TRUNKS=$(TOP_ECO_HOLD_TRUNKS) $(top_trunk_settings))

$(TOP_ROUTE_DIR)/5_route.odb: $(TOP_ROUTE_DIR)/5_route.inputs
	$(TOP_ROUTE_PIN) $(OPENROAD_PYTHON) -exit scripts/route_detours.py $(TOP_ROUTE_DIR)/5_2_route.odb - \
	  $(TOP_ROUTE_DIR)/reports/5_2_detours.txt $(TOP_DETOUR) --all $(call log,$(TOP_ROUTE_DIR),5_2_detours)
	cp $(TOP_ROUTE_DIR)/5_2_route.odb $(TOP_ROUTE_DIR)/5_3_eco.odb
	rm -f $(TOP_ROUTE_DIR)/reports/5_3_repair_*.txt
	$(call top_eco_rounds,1,$(TOP_ECO_ROUNDS))
	if [ $(TOP_ECO_ROUNDS) -gt 0 ]; then cat $(TOP_ROUTE_DIR)/reports/5_3_repair_*.txt; fi
	rm -f $(TOP_ROUTE_DIR)/5_6_nets.txt $(TOP_ROUTE_DIR)/reports/5_6_fix_*.txt
	if [ -n "$(TOP_FIX_CORNERS)" ]; then \
	  env $(top_stage_env) $(top_route_all_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_3_eco.odb \
	    SPEF_PREFIX=$(TOP_ROUTE_DIR)/5_6_route $(TOP_ROUTE_OPENROAD) flow/$(GROUP)/extract.tcl \
	    $(call log,$(TOP_ROUTE_DIR),5_6_extract); \
	  cp $(TOP_ROUTE_DIR)/5_3_eco.odb $(TOP_ROUTE_DIR)/5_6_fix.odb; touch $(TOP_ROUTE_DIR)/5_6_nets.txt; \
	  for corner in $(TOP_FIX_CORNERS); do \
	    env $(top_stage_env) $(top_route_all_env) $(top_fix_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_6_fix.odb \
	      STAGE_OUTPUT=$(TOP_ROUTE_DIR)/5_6_fix.odb SPEF_PREFIX=$(TOP_ROUTE_DIR)/5_6_route FIX_CORNER=$$corner \
	      FIX_REPORT=5_6_fix_$$corner ECO_NETS=$(TOP_ROUTE_DIR)/5_6_nets.txt REPAIR_HOOKS=flow/$(TOP)/repair_hooks.tcl \
	      $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/route_fix.tcl $(call log,$(TOP_ROUTE_DIR),5_6_fix_$$corner); \
	  done; \
	  cat $(TOP_ROUTE_DIR)/reports/5_6_fix_*.txt; \
	  if [ -s $(TOP_ROUTE_DIR)/5_6_nets.txt ]; then \
	    $(call top_eco_route,$(TOP_ROUTE_DIR)/5_6_fix.odb,$(TOP_ROUTE_DIR)/5_6_routed.odb,5_6_route,$(TOP_ROUTE_DIR)/5_6_nets.txt); \
	    $(TOP_ROUTE_PIN) $(OPENROAD_PYTHON) -exit scripts/route_detours.py $(TOP_ROUTE_DIR)/5_6_routed.odb \
	      $(TOP_ROUTE_DIR)/5_6_nets.txt $(TOP_ROUTE_DIR)/reports/5_6_detours.txt $(TOP_DETOUR) \
	      --before $(TOP_ROUTE_DIR)/5_3_eco.odb $(call log,$(TOP_ROUTE_DIR),5_6_detours); \
	    mv $(TOP_ROUTE_DIR)/5_6_routed.odb $(TOP_ROUTE_DIR)/5_3_eco.odb; \
	  fi; \
	fi
	if [ -s $(TOP_ROUTE_DIR)/5_6_nets.txt ]; then \
	  $(call top_eco_rounds,$$(($(TOP_ECO_ROUNDS) + 1)),$$(($(TOP_ECO_ROUNDS) + $(TOP_FIX_ECO_ROUNDS)))); \
	  cat $(TOP_ROUTE_DIR)/reports/5_3_repair_*.txt; \
	fi
	if [ "$(TOP_ECO_TRUNK_REPAIR)" = 1 ]; then \
	  $(call trunk_repair,TOP,$(TOP_ROUTE_DIR)/5_3_eco.odb,5_5_eco); \
	fi
	for round in $$(seq 1 $(TOP_TRUNK_CLEANUP_ROUNDS)); do \
	  rm -rf $(TOP_ROUTE_DIR)/reports/5_5_rules_$$round; status=0; \
	  $(TOP_ROUTE_PIN) $(OPENROAD_PYTHON) -exit scripts/check_rules.py top $(TOP_ROUTE_DIR)/5_3_eco.odb \
	    $(TOP_ROUTE_DIR)/reports/5_5_rules_$$round > $(TOP_ROUTE_DIR)/logs/5_5_rules_$$round.log 2>&1 || status=$$?; \
	  if [ $$status -gt 1 ] || [ ! -s $(TOP_ROUTE_DIR)/reports/5_5_rules_$$round/summary.rpt ]; then \
	    tail -5 $(TOP_ROUTE_DIR)/logs/5_5_rules_$$round.log; exit 1; fi; \
	  grep "^trunks" $(TOP_ROUTE_DIR)/logs/5_5_rules_$$round.log; \
	  if [ ! -s $(TOP_ROUTE_DIR)/reports/5_5_rules_$$round/trunks.rpt ]; then break; fi; \
	  env $(top_stage_env) $(top_route_all_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_3_eco.odb \
	    STAGE_OUTPUT=$(TOP_ROUTE_DIR)/5_5_cleanup.odb TRUNK_REPORT=$(TOP_ROUTE_DIR)/reports/5_5_rules_$$round/trunks.rpt \
	    $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/trunk_cleanup.tcl $(call log,$(TOP_ROUTE_DIR),5_5_cleanup_$$round); \
	  env $(top_stage_env) $(top_route_all_env) $(top_eco_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_5_cleanup.odb \
	    STAGE_OUTPUT=$(TOP_ROUTE_DIR)/5_3_eco.odb ROUTE_REPORT=5_5_route_$$round ROUTE_AROUND_TRUNKS=0 ECO_NETS= \
	    $(TOP_RIP_REACH) ROUTE_RIP_FIRST= \
	    $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(TOP_ROUTE_DIR),5_5_route_$$round); \
	done
	if grep -q '^[^#]' $(TOP_RIP_NETS); then \
	  : > $(TOP_ROUTE_DIR)/reports/5_5_rip_repair.txt; : > $(TOP_ROUTE_DIR)/5_5_rip.txt; \
	  for trunk in $$(grep '^[^#]' $(TOP_RIP_NETS)); do \
	    taken=0; \
	    $(call trunk_route_again,TOP,$(TOP_ROUTE_DIR)/5_3_eco.odb,5_5_rip,trunk,--replace); \
	    if [ $$taken -eq 0 ]; then echo "net:$$trunk" >> $(TOP_ROUTE_DIR)/5_5_rip.txt; fi; \
	  done; \
	  cat $(TOP_ROUTE_DIR)/reports/5_5_rip_repair.txt; \
	  rm -f $(TOP_ROUTE_DIR)/5_5_rip_scratch.odb $(TOP_ROUTE_DIR)/5_5_rip_routed.odb; \
	  if [ -s $(TOP_ROUTE_DIR)/5_5_rip.txt ]; then \
	    env $(top_stage_env) $(top_route_all_env) $(top_eco_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_3_eco.odb \
	      STAGE_OUTPUT=$(TOP_ROUTE_DIR)/5_3_eco.odb ROUTE_REPORT=5_5_rip ROUTE_AROUND_TRUNKS=0 ECO_NETS= \
	      $(TOP_RIP_REACH) ROUTE_RIP_FIRST=$(TOP_ROUTE_DIR)/5_5_rip.txt \
	      $(TOP_ROUTE_OPENROAD) $(FLOW_COMMON)/detailed_route.tcl $(call log,$(TOP_ROUTE_DIR),5_5_rip); \
	  fi; \
	fi
	mv $(TOP_ROUTE_DIR)/5_3_eco.odb $@

# Finishing: fill, database, DEF and netlist, parasitics at three corners,
# timing of both modes. The partition's scripts serve unchanged.
TOP_PARASITICS := $(TOP_ROUTE_DIR)/6_final
top_final_scripts = $(FLOW_COMMON)/libs.tcl $(FLOW_COMMON)/checks.tcl $(FLOW_COMMON)/report.tcl flow/$(GROUP)/final.tcl \
  flow/$(GROUP)/extract.tcl flow/$(GROUP)/final_timing.tcl $(TOP_SDC)

$(TOP_ROUTE_DIR)/6_final.inputs: $(TOP_ROUTE_DIR)/5_route.odb FORCE
	$(call stamp,$@,$< $(VIEWS) $(top_final_scripts),$(top_final_env))

$(TOP_ROUTE_DIR)/6_final.odb: $(TOP_ROUTE_DIR)/6_final.inputs
	env $(top_stage_env) $(top_final_env) STAGE_INPUT=$(TOP_ROUTE_DIR)/5_route.odb STAGE_OUTPUT=$@.tmp \
	  DEF_OUTPUT=$(TOP_ROUTE_DIR)/6_final.def NETLIST_OUTPUT=$(TOP_PARASITICS).v \
	  $(TOP_ROUTE_OPENROAD) flow/$(GROUP)/final.tcl $(call log,$(TOP_ROUTE_DIR),6_1_fill)
	env $(top_stage_env) $(top_final_env) STAGE_INPUT=$@.tmp SPEF_PREFIX=$(TOP_PARASITICS) \
	  $(TOP_ROUTE_OPENROAD) flow/$(GROUP)/extract.tcl $(call log,$(TOP_ROUTE_DIR),6_2_extract)
	rm -f $(TOP_ROUTE_DIR)/reports/6_final.txt
	for mode in func shift; do \
	  env $(top_stage_env) STAGE_INPUT=$@.tmp SPEF_PREFIX=$(TOP_PARASITICS) MODE_SDC=flow/$(TOP)/$$mode.sdc \
	    $(TOP_ROUTE_OPENROAD) flow/$(GROUP)/final_timing.tcl $(call log,$(TOP_ROUTE_DIR),6_3_timing_$$mode); \
	done
	cat $(TOP_ROUTE_DIR)/reports/6_final.txt
	mv $@.tmp $@

# GDS: the DEF streamed with the kit's cells, the log SRAMs and the routed
# partition's own GDS. The stamp follows the partition's GDS by content, so
# that a new one streams the top again without remaking the partition here.
TOP_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
  $(TOP_PARTITION_GDS)

$(TOP_ROUTE_DIR)/6_gds.inputs: $(TOP_ROUTE_DIR)/6_final.odb FORCE
	test -f $(TOP_PARTITION_GDS) || { echo "no partition GDS $(TOP_PARTITION_GDS)"; exit 1; }
	$(call stamp,$@,$< $(TOP_ROUTE_DIR)/6_final.def $(TOP_GDS) $(TOP_LEFS),$(GDS_ALLOW_EMPTY))

$(TOP_ROUTE_DIR)/6_final.gds: $(TOP_ROUTE_DIR)/6_gds.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(TOP_ROUTE_DIR)/klayout.lyt --reference-dir $(TOP_ROUTE_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(TOP_LEFS)
	cp $(LAYER_PROPERTIES) $(TOP_ROUTE_DIR)/
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TOP_ROUTE_PIN) klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(TOP_ROUTE_DIR)/6_final.def -rd in_files="$(TOP_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TOP_ROUTE_DIR)/klayout.lyt -rd out_file=$(TOP_ROUTE_DIR)/6_final.tmp.gds \
	  -r $(FLOW_HOME)/util/def2stream.py $(call log,$(TOP_ROUTE_DIR),6_5_gds)
	mv $(TOP_ROUTE_DIR)/6_final.tmp.gds $@

$(TOP_ROUTE_DIR)/6_units.png: $(TOP_ROUTE_DIR)/6_final.odb scripts/floorplan_image.py
	$(TOP_ROUTE_PIN) klayout -zz -r scripts/floorplan_image.py -rd layout_def=$(TOP_ROUTE_DIR)/6_final.def -rd png=$@ \
	  -rd lefs="$(TOP_LEFS)" -rd depth=2 $(call log,$(TOP_ROUTE_DIR),6_7_units)

$(TOP_ROUTE_DIR)/6_final.png: $(TOP_ROUTE_DIR)/6_final.odb scripts/layout_image.py
	$(TOP_ROUTE_PIN) klayout -zz -r scripts/layout_image.py -rd layout_def=$(TOP_ROUTE_DIR)/6_final.def -rd png=$@ \
	  -rd lefs="$(TOP_LEFS)" -rd layers=$(LAYER_PROPERTIES) $(call log,$(TOP_ROUTE_DIR),6_6_image)
