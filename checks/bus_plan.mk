# Bus plan check on the routed database, and its failing case
# Included by the top Makefile after checks/signoff.mk, whose helpers it uses.

bus_plan_check = $(call layout_check,checks/bus_plan.tcl,$(1),$(2),bus_plan.log,,bus-plan,BUS PLAN PASS)

SIGNOFF_CHECKS += signoff-bus-plan
SIGNOFF_CASES += signoff-bus-plan-case
.PHONY: signoff-bus-plan signoff-bus-plan-case
signoff-bus-plan signoff-bus-plan-case: THREADS = $(SIGNOFF_THREADS)

signoff-bus-plan:
	@$(call bus_plan_check,$(SIGNOFF_DB),$(SIGNOFF_DIR)/bus_plan)

# The index station's cells moved 12 um south, out of their fence and nothing else
BUS_PLAN_CASE_STATION = index_station
signoff-bus-plan-case:
	@folder=$(SIGNOFF_CASE_DIR)/bus_plan_moved; rm -rf $$folder; mkdir -p $$folder; \
	$(call case_generate,CASE_DB=$(SIGNOFF_DB) CASE_OUT=$$folder/case.odb CASE_STATION=$(BUS_PLAN_CASE_STATION) CASE_SHIFT=-12,tests/cases/bus_plan_station_moved.tcl,$$folder/generate.log,$@); \
	( $(call bus_plan_check,$$folder/case.odb,$$folder/check) ) && checked=pass || checked=fail; \
	rm -f $$folder/case.odb; \
	if [ $$checked = fail ] && $(call one_miss,$$folder/check/bus_plan.log,MISS station $(BUS_PLAN_CASE_STATION): ); then \
		echo "$@: failed on the moved $(BUS_PLAN_CASE_STATION) as it must"; \
	else \
		echo "$@: the check did not fail on the moved $(BUS_PLAN_CASE_STATION) alone"; exit 1; \
	fi
