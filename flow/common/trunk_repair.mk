# Trunk repair, for either level (scripts/trunk_repair.py). Level $(1) is
# TOP or GROUP, and names the level's settings:
#   $(1)_REPAIR_DIR       the stage's folder (logs, reports, scratch files)
#   $(1)_REPAIR_PIN       the taskset prefix
#   $(1)_REPAIR_OPENROAD  OpenROAD for a Tcl script, pinned
#   $(1)_REPAIR_ENV       the environment of the route (route_trunks.tcl)
#   $(1)_FENCE_ARGS       trunk_fence.py's reach, macro clearance and ports
#   $(1)_RULES_LEVEL      check_rules.py's level (top or partition)
#   $(1)_TRUNK_REPAIR_REACH, _ITERATIONS, _MERGE and _ROUNDS

# One route again on database $(2), in place, with logs named after $(3):
# the trunks in shell variable $(4) (a comma between two) routed alone and
# merged with merge's options $(5); adds one to shell variable taken if the
# new route is taken.
define trunk_route_again
$($(1)_REPAIR_PIN) $(OPENROAD_PYTHON) -exit scripts/trunk_repair.py prepare $(2) "$$$(4)" \
  $($(1)_REPAIR_DIR)/$(3)_scratch.odb $($(1)_REPAIR_DIR)/$(3)_net.txt $($(1)_TRUNK_REPAIR_REACH) \
  $(call log,$($(1)_REPAIR_DIR),$(3)_prepare); \
$($(1)_REPAIR_PIN) $(OPENROAD_PYTHON) -exit scripts/trunk_fence.py $($(1)_REPAIR_DIR)/$(3)_scratch.odb \
  $($(1)_REPAIR_DIR)/$(3)_fence.txt $($(1)_FENCE_ARGS) \
  --nets $($(1)_REPAIR_DIR)/$(3)_net.txt $(call log,$($(1)_REPAIR_DIR),$(3)_fence); \
env $($(1)_REPAIR_ENV) STAGE_INPUT=$($(1)_REPAIR_DIR)/$(3)_scratch.odb STAGE_OUTPUT=$($(1)_REPAIR_DIR)/$(3)_routed.odb \
  ROUTE_REPORT=$(3)_one TRUNK_FENCE=$($(1)_REPAIR_DIR)/$(3)_fence.txt ROUTE_ITERATIONS=$($(1)_TRUNK_REPAIR_ITERATIONS) \
  $($(1)_REPAIR_OPENROAD) $(FLOW_COMMON)/route_trunks.tcl $(call log,$($(1)_REPAIR_DIR),$(3)_route); \
$($(1)_REPAIR_PIN) $(OPENROAD_PYTHON) -exit scripts/trunk_repair.py merge $(2) $($(1)_REPAIR_DIR)/$(3)_routed.odb \
  $($(1)_REPAIR_DIR)/$(3)_net.txt $($(1)_REPAIR_DIR)/reports/$(3)_one_drc.rpt $(2).tmp $($(1)_RULES_LEVEL) \
  $($(1)_REPAIR_DIR)/reports/$(3)_repair.txt $($(1)_TRUNK_REPAIR_MERGE) $($(1)_TRUNK_REPAIR_REACH) $(5) $(call log,$($(1)_REPAIR_DIR),$(3)_merge); \
if grep -q "new route taken" $($(1)_REPAIR_DIR)/logs/$(3)_merge.log; then taken=$$((taken + 1)); fi; \
mv $(2).tmp $(2)
endef

# Trunk repair on database $(2), in place, with reports and logs named
# after $(3): the rules script names the trunks off their layers, and each
# is routed again alone, for up to $(1)_TRUNK_REPAIR_ROUNDS rounds while a
# round takes a new route. Then each trunk of the last round that the
# router found blocked by other trunks is routed again together with them,
# once.
define trunk_repair
: > $($(1)_REPAIR_DIR)/reports/$(3)_repair.txt; \
for round in $$(seq 1 $($(1)_TRUNK_REPAIR_ROUNDS)); do \
  rules=$($(1)_REPAIR_DIR)/reports/$(3)_rules_$$round; rm -rf $$rules; status=0; \
  $($(1)_REPAIR_PIN) $(OPENROAD_PYTHON) -exit scripts/check_rules.py $($(1)_RULES_LEVEL) $(2) $$rules \
    > $($(1)_REPAIR_DIR)/logs/$(3)_rules_$$round.log 2>&1 || status=$$?; \
  if [ $$status -gt 1 ] || [ ! -s $$rules/summary.rpt ]; then tail -5 $($(1)_REPAIR_DIR)/logs/$(3)_rules_$$round.log; exit 1; fi; \
  echo "$(3) round $$round: $$(grep '^trunks' $$rules/summary.rpt)" | tee -a $($(1)_REPAIR_DIR)/reports/$(3)_repair.txt; \
  $($(1)_REPAIR_PIN) $(OPENROAD_PYTHON) -exit scripts/trunk_repair.py plan $(2) $$rules/trunks.rpt \
    $($(1)_REPAIR_DIR)/$(3)_trunks.txt $(call log,$($(1)_REPAIR_DIR),$(3)_plan_$$round); \
  taken=0; : > $($(1)_REPAIR_DIR)/$(3)_partners.txt; \
  while read -r trunk; do \
    $(call trunk_route_again,$(1),$(2),$(3),trunk,--partners $($(1)_REPAIR_DIR)/$(3)_partners.txt); \
  done < $($(1)_REPAIR_DIR)/$(3)_trunks.txt; \
  echo "$(3) round $$round: $$taken new routes taken" | tee -a $($(1)_REPAIR_DIR)/reports/$(3)_repair.txt; \
  if [ $$taken -eq 0 ]; then break; fi; \
done; \
sort -u $($(1)_REPAIR_DIR)/$(3)_partners.txt > $($(1)_REPAIR_DIR)/$(3)_groups.txt; taken=0; \
echo "$(3) together: $$(wc -l < $($(1)_REPAIR_DIR)/$(3)_groups.txt) groups" | tee -a $($(1)_REPAIR_DIR)/reports/$(3)_repair.txt; \
while read -r group; do \
  $(call trunk_route_again,$(1),$(2),$(3),group,); \
done < $($(1)_REPAIR_DIR)/$(3)_groups.txt; \
echo "$(3) together: $$taken new routes taken" | tee -a $($(1)_REPAIR_DIR)/reports/$(3)_repair.txt; \
rm -f $($(1)_REPAIR_DIR)/$(3)_scratch.odb $($(1)_REPAIR_DIR)/$(3)_routed.odb
endef
