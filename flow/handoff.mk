# HAND-OFF VIEWS
# Each level's views are written from its final database, and each is read
# back by the tool that will use it.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
GROUP_HANDOFF := $(HANDOFF_DIR)/$(GROUP)
TOP_HANDOFF := $(HANDOFF_DIR)/$(TOP)

handoff_views = $(addprefix $(1)/$(2),.gds .lef .v _power.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
  _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-faults
handoff: $(GROUP_HANDOFF)/check.txt $(TOP_HANDOFF)/check.txt handoff-faults
	cat $(GROUP_HANDOFF)/check.txt $(TOP_HANDOFF)/check.txt

$(GROUP_HANDOFF) $(TOP_HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_DIR)/faults:
	mkdir -p $@

# The extracted parasitics are written with each final database.
$(foreach corner,$(HANDOFF_CORNERS),$(GROUP_PARASITICS)_$(corner).spef): $(GROUP_DIR)/6_final.odb
	test -f $@ || { echo "no $@ beside $<"; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(TOP_PARASITICS)_$(corner).spef): $(TOP_ROUTE_DIR)/6_final.odb
	test -f $@ || { echo "no $@ beside $<"; exit 1; }

# PARTITION
# The LEF and Liberty are the views that the top reads, made by the same
# script from the final database and its parasitics.
group_handoff_env = $(group_env) HANDOFF_INPUT=$(GROUP_DIR)/6_final.odb

$(GROUP_HANDOFF)/$(GROUP).gds: $(GROUP_DIR)/6_final.gds | $(GROUP_HANDOFF)
	cp $< $@

$(GROUP_HANDOFF)/$(GROUP).lef: $(GROUP_DIR)/6_final.odb flow/$(TOP)/views.tcl scripts/top_views.py | $(GROUP_HANDOFF) $(HANDOFF_LOGS)
	env $(group_env) VIEW_INPUT=$< VIEW_CORNER=slow VIEW_SDC=flow/$(TOP)/partition_views.sdc VIEW_LEF=$@.tmp VIEW_LIB= \
	  $(GROUP_PIN) $(OPENROAD) flow/$(TOP)/views.tcl $(call log,$(HANDOFF_DIR),$(GROUP)_lef)
	mv $@.tmp $@

$(GROUP_HANDOFF)/$(GROUP)_%.lib: $(GROUP_DIR)/6_final.odb $(GROUP_PARASITICS)_%.spef flow/$(TOP)/views.tcl \
  flow/$(TOP)/partition_views.sdc scripts/top_views.py | $(GROUP_HANDOFF) $(HANDOFF_LOGS)
	env $(group_env) VIEW_INPUT=$< VIEW_CORNER=$* VIEW_SDC=flow/$(TOP)/partition_views.sdc VIEW_LEF= VIEW_LIB=$@.tmp \
	  VIEW_ASYNC_PINS="$(VIEW_ASYNC_PINS)" VIEW_SPEF=$(GROUP_PARASITICS)_$*.spef \
	  $(GROUP_PIN) $(OPENROAD) flow/$(TOP)/views.tcl $(call log,$(HANDOFF_DIR),$(GROUP)_lib_$*)
	mv $@.tmp $@

$(GROUP_HANDOFF)/$(GROUP)_%.spef: $(GROUP_PARASITICS)_%.spef | $(GROUP_HANDOFF)
	cp $< $@

$(GROUP_HANDOFF)/$(GROUP).v $(GROUP_HANDOFF)/$(GROUP)_power.v &: $(GROUP_DIR)/6_final.odb $(FLOW_COMMON)/handoff_netlist.tcl \
  | $(GROUP_HANDOFF) $(HANDOFF_LOGS)
	env $(group_handoff_env) HANDOFF_NETLIST=$(GROUP_HANDOFF)/$(GROUP).v.tmp \
	  HANDOFF_POWER_NETLIST=$(GROUP_HANDOFF)/$(GROUP)_power.v.tmp \
	  $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/handoff_netlist.tcl $(call log,$(HANDOFF_DIR),$(GROUP)_netlist)
	mv $(GROUP_HANDOFF)/$(GROUP).v.tmp $(GROUP_HANDOFF)/$(GROUP).v
	mv $(GROUP_HANDOFF)/$(GROUP)_power.v.tmp $(GROUP_HANDOFF)/$(GROUP)_power.v

$(GROUP_HANDOFF)/$(GROUP)_%.sdc: flow/$(GROUP)/%.sdc $(GROUP_DIR)/6_final.odb $(GROUP_PARASITICS)_slow.spef \
  $(GROUP_PARASITICS)_fast.spef $(FLOW_COMMON)/handoff_sdc.tcl | $(GROUP_HANDOFF) $(HANDOFF_LOGS)
	env $(group_handoff_env) HANDOFF_SPEF_PREFIX=$(GROUP_PARASITICS) HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@.tmp \
	  $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/handoff_sdc.tcl $(call log,$(HANDOFF_DIR),$(GROUP)_sdc_$*)
	mv $@.tmp $@

# TOP
# The top's views time and place the partitions by the partition's own
# hand-off views. Its LEF leaves the reserved Metal5 lanes open.
top_handoff_env = $(top_env) PARTITION_LIB_DIR=$(GROUP_HANDOFF) HANDOFF_INPUT=$(TOP_ROUTE_DIR)/6_final.odb

$(TOP_HANDOFF)/$(TOP).gds: $(TOP_ROUTE_DIR)/6_final.gds | $(TOP_HANDOFF)
	cp $< $@

$(TOP_HANDOFF)/$(TOP).lef: $(TOP_ROUTE_DIR)/6_final.odb $(FLOW_COMMON)/handoff_lef.tcl scripts/top_views.py scripts/rules.py \
  | $(TOP_HANDOFF) $(HANDOFF_LOGS)
	env $(top_handoff_env) $(top_rules_env) HANDOFF_LEF=$@.tmp \
	  $(TOP_OPENROAD) $(FLOW_COMMON)/handoff_lef.tcl $(call log,$(HANDOFF_DIR),$(TOP)_lef)
	mv $@.tmp $@

$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_ROUTE_DIR)/6_final.odb $(TOP_PARASITICS)_%.spef $(GROUP_HANDOFF)/$(GROUP)_%.lib \
  flow/$(TOP)/func.sdc $(FLOW_COMMON)/handoff_lib.tcl scripts/top_views.py | $(TOP_HANDOFF) $(HANDOFF_LOGS)
	env $(top_handoff_env) HANDOFF_CORNER=$* HANDOFF_SPEF=$(TOP_PARASITICS)_$*.spef HANDOFF_MODE_SDC=flow/$(TOP)/func.sdc \
	  HANDOFF_LIB=$@.tmp $(TOP_OPENROAD) $(FLOW_COMMON)/handoff_lib.tcl $(call log,$(HANDOFF_DIR),$(TOP)_lib_$*)
	mv $@.tmp $@

$(TOP_HANDOFF)/$(TOP)_%.spef: $(TOP_PARASITICS)_%.spef | $(TOP_HANDOFF)
	cp $< $@

$(TOP_HANDOFF)/$(TOP).v $(TOP_HANDOFF)/$(TOP)_power.v &: $(TOP_ROUTE_DIR)/6_final.odb $(FLOW_COMMON)/handoff_netlist.tcl \
  | $(TOP_HANDOFF) $(HANDOFF_LOGS)
	env $(top_handoff_env) HANDOFF_NETLIST=$(TOP_HANDOFF)/$(TOP).v.tmp HANDOFF_POWER_NETLIST=$(TOP_HANDOFF)/$(TOP)_power.v.tmp \
	  $(TOP_OPENROAD) $(FLOW_COMMON)/handoff_netlist.tcl $(call log,$(HANDOFF_DIR),$(TOP)_netlist)
	mv $(TOP_HANDOFF)/$(TOP).v.tmp $(TOP_HANDOFF)/$(TOP).v
	mv $(TOP_HANDOFF)/$(TOP)_power.v.tmp $(TOP_HANDOFF)/$(TOP)_power.v

$(TOP_HANDOFF)/$(TOP)_%.sdc: flow/$(TOP)/%.sdc $(TOP_ROUTE_DIR)/6_final.odb $(TOP_PARASITICS)_slow.spef \
  $(TOP_PARASITICS)_fast.spef $(GROUP_HANDOFF)/$(GROUP)_slow.lib $(GROUP_HANDOFF)/$(GROUP)_fast.lib \
  $(FLOW_COMMON)/handoff_sdc.tcl | $(TOP_HANDOFF) $(HANDOFF_LOGS)
	env $(top_handoff_env) HANDOFF_SPEF_PREFIX=$(TOP_PARASITICS) HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@.tmp \
	  $(TOP_OPENROAD) $(FLOW_COMMON)/handoff_sdc.tcl $(call log,$(HANDOFF_DIR),$(TOP)_sdc_$*)
	mv $@.tmp $@

# READ-BACK
# LEF and Liberty in OpenROAD, the GDS in KLayout, and the netlists, SPEF
# and each mode's SDC in OpenSTA. The summary lines of every read go to
# check.txt, which is written only when all of them read.
handoff_check_scripts = $(FLOW_COMMON)/handoff_check.tcl $(FLOW_COMMON)/handoff_check_sta.tcl scripts/handoff_gds.py

# $(call handoff_check,LEVEL,FOLDER,ENV,PIN)
define handoff_check
	env $(3) HANDOFF_DIR=$(2) $(4) $(OPENROAD) $(FLOW_COMMON)/handoff_check.tcl \
	  $(call log,$(HANDOFF_DIR),$(1)_check_views)
	$(4) $(PYTHON_EXE) scripts/handoff_gds.py $(2)/$(1).gds $(1) $(call log,$(HANDOFF_DIR),$(1)_check_gds)
	for mode in $(HANDOFF_MODES); do \
	  env $(3) HANDOFF_DIR=$(2) HANDOFF_MODE=$$mode $(4) sta -no_init -exit $(FLOW_COMMON)/handoff_check_sta.tcl \
	    $(call log,$(HANDOFF_DIR),$(1)_check_$$mode); \
	done
	grep -h "^HANDOFF" $(foreach name,views gds $(HANDOFF_MODES),$(HANDOFF_LOGS)/$(1)_check_$(name).log) > $(2)/check.txt.tmp
	mv $(2)/check.txt.tmp $(2)/check.txt
endef

$(GROUP_HANDOFF)/check.txt: $(call handoff_views,$(GROUP_HANDOFF),$(GROUP)) $(handoff_check_scripts)
	$(call handoff_check,$(GROUP),$(GROUP_HANDOFF),$(group_env),$(GROUP_PIN))

$(TOP_HANDOFF)/check.txt: $(call handoff_views,$(TOP_HANDOFF),$(TOP)) $(handoff_check_scripts)
	$(call handoff_check,$(TOP),$(TOP_HANDOFF),$(top_env) PARTITION_DIR=$(GROUP_HANDOFF),$(TOP_PIN))

# FAULTS
# The partition's LEF cut short must not read back, and the antenna data
# must fail on a case with a cell without antenna data and a pin without a
# net, while the same case without them passes.
handoff-faults: $(GROUP_HANDOFF)/$(GROUP).lef tests/cases/antenna_case.py | $(HANDOFF_DIR)/faults $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR)/faults/$(GROUP)
	head -c $$(($$(stat -c %s $<) / 2)) $< > $(HANDOFF_DIR)/faults/$(GROUP)/$(GROUP).lef
	if env $(group_env) HANDOFF_DIR=$(HANDOFF_DIR)/faults/$(GROUP) $(GROUP_PIN) $(OPENROAD) $(FLOW_COMMON)/handoff_check.tcl \
	    > $(HANDOFF_LOGS)/fault_short_lef.log 2>&1; then \
	  echo "read-back passed a LEF cut short"; exit 1; fi
	grep -q "ODB-0292" $(HANDOFF_LOGS)/fault_short_lef.log
	echo "read-back fails on a LEF cut short, as it must: $$(grep -m1 ODB-0292 $(HANDOFF_LOGS)/fault_short_lef.log)"
	for mode in clean faulty; do \
	  env $(platform_env) $(GROUP_PIN) $(OPENROAD_PYTHON) -exit tests/cases/antenna_case.py $$mode $(HANDOFF_DIR)/faults/antenna_$$mode.odb \
	    $(call log,$(HANDOFF_DIR),fault_antenna_case_$$mode); \
	done
	env $(platform_env) DESIGN=antenna_case MACROS= VIEW_INPUT=$(HANDOFF_DIR)/faults/antenna_clean.odb \
	  VIEW_LEF=$(HANDOFF_DIR)/faults/antenna_clean.lef VIEW_LIB= VIEW_CORNER=slow VIEW_SDC= \
	  $(GROUP_PIN) $(OPENROAD) flow/$(TOP)/views.tcl $(call log,$(HANDOFF_DIR),fault_antenna_clean)
	grep -q "ANTENNAGATEAREA 0.1807 LAYER Metal2" $(HANDOFF_DIR)/faults/antenna_clean.lef
	if env $(platform_env) DESIGN=antenna_case MACROS= VIEW_INPUT=$(HANDOFF_DIR)/faults/antenna_faulty.odb \
	    VIEW_LEF=$(HANDOFF_DIR)/faults/antenna_faulty.lef VIEW_LIB= VIEW_CORNER=slow VIEW_SDC= \
	    $(GROUP_PIN) $(OPENROAD) flow/$(TOP)/views.tcl > $(HANDOFF_LOGS)/fault_antenna_faulty.log 2>&1; then \
	  echo "antenna data passed a cell without it and a pin without a net"; exit 1; fi
	grep -q "pin in_bare reaches bare/A (case_bare) without antenna data" $(HANDOFF_LOGS)/fault_antenna_faulty.log
	grep -q "pin loose has no net in the database" $(HANDOFF_LOGS)/fault_antenna_faulty.log
	echo "antenna data fails on a cell without it and on a pin without a net, as it must"
