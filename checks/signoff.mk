# Post-layout checks (include from the top Makefile, or make -f checks/signoff.mk)

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
CHECKS_DIR ?= build/checks
ifeq ($(origin layout_script),undefined)
include tools/tools.mk
endif

# Inputs and outputs
SIGNOFF_DB ?= build/flow/final/honeyeater_gpd.odb
SIGNOFF_GRID_DEF ?= build/flow/results/3_power_grid.def
SIGNOFF_THREADS ?= 4
SIGNOFF_DIR ?= $(CHECKS_DIR)/signoff
SIGNOFF_CASE_DIR ?= $(CHECKS_DIR)/signoff_cases
PORT_CLOCK_SCENES := func_slow func_fast shift_slow shift_fast

# Layout check: $(call layout_check,script,database,folder,log,settings,tag,pass line)
# Only the layout tool reads its own databases, so the checks run in it. A check passes
# when the script exits 0 and has printed its pass line, so a crash or a cut-off run fails.
layout_check = test -f "$(2)" || { echo "$(6): no database '$(2)'"; exit 1; }; \
	mkdir -p $(3); rm -f $(3)/$(4); \
	$(5) CHECK_DB=$(2) CHECK_OUT=$(3) CHECK_THREADS=$(SIGNOFF_THREADS) $(call layout_script,$(1),$(3)/$(4)); \
	status=$$?; \
	grep -E '^(MISS|$(6)[: ])' $(3)/$(4); \
	grep -q '^$(7)' $(3)/$(4) || status=1; \
	test $$status -eq 0

# Checks: $(call NAME_check,input,folder)
cells_check = $(call layout_check,checks/cells.tcl,$(1),$(2),cells.log,,cells,CELLS PASS)

bus_hops_check = $(call layout_check,checks/bus_hops.tcl,$(1),$(2),bus_hops.log,,bus-hops,BUS HOPS PASS)

# One session for each mode and corner
port_clock_check = status=0; \
	for scene in $(PORT_CLOCK_SCENES); do \
		( $(call layout_check,checks/port_clock.tcl,$(1),$(2),$$scene.log,CHECK_MODE=$${scene%_*} CHECK_CORNER=$${scene#*_},port-clock,PORT CLOCK PASS) ) || status=1; \
	done; \
	test $$status -eq 0

# Utilization is measured by the floorplan check on the grid stage, as make check does.
utilization_check = test -f "$(1)" || { echo "utilization: no grid-stage DEF '$(1)'"; exit 1; }; \
	mkdir -p $(2); \
	CHECK_STAGE=floorplan CHECK_DEF=$(1) $(OPENROAD) -no_splash -exit checks/floorplan.tcl > $(2)/floorplan.log 2>&1; \
	status=$$?; \
	grep -E '^(MISS|utilization|FLOORPLAN CHECK)' $(2)/floorplan.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(2)/floorplan.log || status=1; \
	test $$status -eq 0

SIGNOFF_CHECKS := signoff-cells signoff-utilization signoff-port-clock signoff-bus-hops
SIGNOFF_CASES := signoff-cells-case signoff-utilization-case signoff-port-clock-case signoff-bus-hops-case
.PHONY: signoff-checks signoff-checks-cases $(SIGNOFF_CHECKS) $(SIGNOFF_CASES)
signoff-checks signoff-checks-cases $(SIGNOFF_CHECKS) $(SIGNOFF_CASES): THREADS = $(SIGNOFF_THREADS)

signoff-cells:
	@$(call cells_check,$(SIGNOFF_DB),$(SIGNOFF_DIR)/cells)

signoff-utilization:
	@$(call utilization_check,$(SIGNOFF_GRID_DEF),$(SIGNOFF_DIR)/utilization)

signoff-port-clock:
	@$(call port_clock_check,$(SIGNOFF_DB),$(SIGNOFF_DIR)/port_clock)

signoff-bus-hops:
	@$(call bus_hops_check,$(SIGNOFF_DB),$(SIGNOFF_DIR)/bus_hops)

# Every check runs, and any miss fails the target.
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "signoff-checks: $${failed:+failed:}$${failed:-all passed}"; \
	test -z "$$failed"

# Failing cases
# Each broken input must fail its check on the fault it was made for and on nothing else.
# The generated databases are removed once checked, since each is as large as the layout.
case_generate = $(1) CHECK_THREADS=$(SIGNOFF_THREADS) $(call layout_script,$(2),$(3)) || { echo "$(4): the generator $(2) failed, see $(3)"; exit 1; }
one_miss = test "$$(grep -c '^MISS' $(1))" -eq 1 && grep -qF -- '$(2)' $(1)

signoff-cells-case:
	@folder=$(SIGNOFF_CASE_DIR)/cells_slvt; rm -rf $$folder; mkdir -p $$folder; \
	$(call case_generate,CASE_DB=$(SIGNOFF_DB) CASE_OUT=$$folder/case.odb CASE_SHARE=40,tests/cases/slvt_swap.tcl,$$folder/generate.log,$@); \
	( $(call cells_check,$$folder/case.odb,$$folder/check) ) && checked=pass || checked=fail; \
	rm -f $$folder/case.odb; \
	if [ $$checked = fail ] && $(call one_miss,$$folder/check/cells.log,MISS SLVT share 40); then \
		echo "$@: failed on the SLVT share as it must"; \
	else \
		echo "$@: the check did not fail on the SLVT share alone"; exit 1; \
	fi

signoff-utilization-case:
	@folder=$(SIGNOFF_CASE_DIR)/utilization_unswapped; rm -rf $$folder; mkdir -p $$folder; \
	python3 tests/cases/scan_swap_undo.py --def $(SIGNOFF_GRID_DEF) --out $$folder/case.def || exit 1; \
	( $(call utilization_check,$$folder/case.def,$$folder/check) ) && checked=pass || checked=fail; \
	rm -f $$folder/case.def; \
	if [ $$checked = fail ] && $(call one_miss,$$folder/check/floorplan.log,MISS utilization); then \
		echo "$@: failed on utilization as it must"; \
	else \
		echo "$@: the check did not fail on utilization alone"; exit 1; \
	fi

PORT_CLOCK_CASE_REGISTER = u_page_in.page_ready$$_DFF_P_
signoff-port-clock-case:
	@folder=$(SIGNOFF_CASE_DIR)/port_clock_late; rm -rf $$folder; mkdir -p $$folder; \
	$(call case_generate,CASE_DB=$(SIGNOFF_DB) CASE_OUT=$$folder/case.odb CASE_PIN='$(PORT_CLOCK_CASE_REGISTER)/CLK' CASE_CELLS=3,tests/cases/delay_insert.tcl,$$folder/generate.log,$@); \
	( $(call port_clock_check,$$folder/case.odb,$$folder/check) ) && checked=pass || checked=fail; \
	rm -f $$folder/case.odb; \
	status=$$([ $$checked = fail ] && echo 0 || echo 1); \
	for scene in $(PORT_CLOCK_SCENES); do \
		$(call one_miss,$$folder/check/$$scene.log,MISS clk_core: $(PORT_CLOCK_CASE_REGISTER) ) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
		echo '$@: failed on $(PORT_CLOCK_CASE_REGISTER) in every mode and corner as it must'; \
	else \
		echo '$@: the check did not fail on $(PORT_CLOCK_CASE_REGISTER) alone in every mode and corner'; exit 1; \
	fi

# Two cases: the vertex station renamed, so that its pattern matches nothing, and one
# bit of the vertex bus delayed by more than a core period before the station.
signoff-bus-hops-case:
	@status=0; \
	folder=$(SIGNOFF_CASE_DIR)/bus_hops_renamed; rm -rf $$folder; mkdir -p $$folder; \
	$(call case_generate,CASE_DB=$(SIGNOFF_DB) CASE_OUT=$$folder/case.odb CASE_FROM=u_vertex_station. CASE_TO=u_vertex_stage.,tests/cases/rename_instances.tcl,$$folder/generate.log,$@); \
	( $(call bus_hops_check,$$folder/case.odb,$$folder/check) ) && checked=pass || checked=fail; \
	rm -f $$folder/case.odb; \
	if [ $$checked = fail ] && grep -qF 'MISS stage vertex_station matches nothing' $$folder/check/bus_hops.log \
		&& ! grep '^MISS' $$folder/check/bus_hops.log | grep -qv 'vertex_station'; then \
		echo "$@ renamed: failed on the vertex station's pattern as it must"; \
	else \
		echo "$@ renamed: the check did not fail on the vertex station's pattern alone"; status=1; \
	fi; \
	folder=$(SIGNOFF_CASE_DIR)/bus_hops_slow; rm -rf $$folder; mkdir -p $$folder; \
	$(call case_generate,CASE_DB=$(SIGNOFF_DB) CASE_OUT=$$folder/case.odb CASE_PIN='u_vertex_station.data_out[0]$$_DFF_P_/D' CASE_CELLS=10 CASE_MASTER=HB4xp67_ASAP7_75t_R,tests/cases/delay_insert.tcl,$$folder/generate.log,$@); \
	( $(call bus_hops_check,$$folder/case.odb,$$folder/check) ) && checked=pass || checked=fail; \
	rm -f $$folder/case.odb; \
	if [ $$checked = fail ] && $(call one_miss,$$folder/check/bus_hops.log,MISS vertex bus: vertex_launch to vertex_station misses setup); then \
		echo "$@ slow: failed on the hop from launch to the vertex station as it must"; \
	else \
		echo "$@ slow: the check did not fail on that hop alone"; status=1; \
	fi; \
	exit $$status

signoff-checks-cases:
	@failed=""; \
	for case in $(SIGNOFF_CASES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$case || failed="$$failed $$case"; \
	done; \
	echo "signoff-checks-cases: $${failed:+failed:}$${failed:-every case failed its check as it must}"; \
	test -z "$$failed"
