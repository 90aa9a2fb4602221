# Release 1.3: the 1,200 MHz grade, implemented again from release 1.2's RTL in the same
# outline. The grade's sources are a copy of release 1.1's with the release 1.2 patch and
# then the grade's own patch applied, and its flow is the released one in a build folder
# of its own, with the grade's constraints and settings.

GRADE := honeyeater_gpd_1200
GRADE_DIR ?= build/grade_1200
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PATCH ?= grade/speed_1200.patch
GRADE_PERIOD_NS := 0.83333
GRADE_FUNC_SDC := constraints/$(GRADE).func.sdc
GRADE_SETTINGS := flow/grade_1200.tcl
GRADE_PINS := flow/pins.txt
GRADE_BUILD := $(GRADE_DIR)/flow

# Patched copy
# An empty grade patch leaves release 1.2's RTL as it is. The copy's stamp is kept in the
# grade's folder, so that trial folders (GRADE_DIR, GRADE_PATCH) each keep their own.
$(eval $(call stage_inputs,grade_source,$(ECO_PATCH) $(wildcard $(GRADE_PATCH)) $(ECO_COPIED_FILES) eco/design_json.py grade/grade.mk,$(GRADE_DIR)/stamps))
$(GRADE_DESIGN): $(GRADE_DIR)/stamps/grade_source.md5
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_COPIED) $(GRADE_SRC)/
	patch -p1 -s -d $(GRADE_SRC) < $(ECO_PATCH)
	if [ -s $(GRADE_PATCH) ]; then patch -p1 -s -d $(GRADE_SRC) < $(GRADE_PATCH); fi
	python3 eco/design_json.py --design $(GRADE_SRC)/design.json --source $(GRADE_SRC) \
		--clock clk_core=$(GRADE_PERIOD_NS) --sdc $(GRADE_FUNC_SDC) --out $@

# The grade's flow: the released stages with the grade's folder, design file, constraints
# and settings. grade-TARGET makes TARGET of the released Makefile there (grade-place,
# grade-route, grade-gds and so on).
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) \
	FUNC_SDC=$(GRADE_FUNC_SDC) FLOW_GRADE=$(GRADE_SETTINGS) FLOW_PINS=$(GRADE_PINS) SIGNOFF_CONFIG=$(GRADE_CONFIG)

.PHONY: grade-source grade-bench
grade-source: $(GRADE_DESIGN)

grade-%: $(GRADE_DESIGN) FORCE
	$(GRADE_MAKE) $*

# The testbench on the grade's RTL at the grade's period, with the late-synchronizer build
GRADE_BENCH_MISSES :=
grade-bench: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory -C $(GRADE_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(GRADE_DIR))/bench \
		BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) BENCH_MISSES="$(GRADE_BENCH_MISSES)" FLOW_HOME=$(FLOW_HOME)

# Continuous integration of the grade: sign-off's source checks on its configuration, its
# flow through placement with the CI checks and the floorplan check and its keep-out case,
# equivalence of the stitched netlist, and sign-off's early checks
grade-ci: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 8
	$(GRADE_MAKE) ci-flow equiv check place check-keepout-case early

.PHONY: grade-ci

# Sign-off of the grade
GRADE_FINAL := $(GRADE_BUILD)/final
GRADE_CHECKS := $(GRADE_DIR)/checks
GRADE_CASES := $(GRADE_DIR)/checks_cases
grade_netlist = CHECK_NETLIST=$(GRADE_FINAL)/$(TOP).v CHAIN_RECORD=$(GRADE_BUILD)/reports/5_scan_chains.txt
grade_layout = SIGNOFF_DB=$(GRADE_FINAL)/$(TOP).odb SIGNOFF_GRID_DEF=$(GRADE_BUILD)/results/3_power_grid.def

.PHONY: grade-signoff grade-checks grade-checks-cases grade-lef grade-lef-case grade-equiv-case

# The released block's own checks on the grade's layout: floorplan and scan targets, no
# cell in a keep-out after placement and at the end, scan shift, unknowns after reset,
# cells, utilization, port clock, bus hops, bus plan and clock tree. Every check runs,
# and any miss fails the target.
grade-checks:
	@failed=""; \
	$(GRADE_MAKE) check || failed="$$failed check"; \
	$(GRADE_MAKE) check-legal || failed="$$failed check-legal"; \
	for check in scan-shift xprop; do \
		$(GRADE_MAKE) $$check $(grade_netlist) CHECKS_DIR=$(GRADE_CHECKS) || failed="$$failed $$check"; \
	done; \
	$(GRADE_MAKE) signoff-checks $(grade_layout) CHECKS_DIR=$(GRADE_CHECKS) || failed="$$failed signoff-checks"; \
	echo "grade-checks: $${failed:+failed:}$${failed:-all passed}"; \
	test -z "$$failed"

grade-checks-cases:
	@failed=""; \
	$(GRADE_MAKE) check-keepout-case-final || failed="$$failed check-keepout-case-final"; \
	for case in scan-shift-case xprop-case; do \
		$(GRADE_MAKE) $$case $(grade_netlist) CHECKS_DIR=$(GRADE_CASES) CASE_DIR=$(GRADE_CASES) || failed="$$failed $$case"; \
	done; \
	$(GRADE_MAKE) signoff-checks-cases $(grade_layout) CHECKS_DIR=$(GRADE_CASES) SIGNOFF_CASE_DIR=$(GRADE_CASES) \
		|| failed="$$failed signoff-checks-cases"; \
	$(MAKE) --no-print-directory grade-lef-case || failed="$$failed grade-lef-case"; \
	echo "grade-checks-cases: $${failed:+failed:}$${failed:-every case failed its check as it must}"; \
	test -z "$$failed"

# The grade's LEF against release 1.2's, byte for byte, and its case: a page pin moved one
# M4 track, which the comparison must fail on that pin alone
grade-lef:
	@$(call lef_same,$(ECO_VIEWS)/$(VIEWS_TOP).lef,$(GRADE_BUILD)/views/$(VIEWS_TOP).lef,$(GRADE_DIR)/views_logs/lef.diff)

grade-lef-case:
	@$(MAKE) --no-print-directory eco-lef-case ECO_BASE_VIEWS=$(ECO_VIEWS) ECO_VIEWS=$(GRADE_BUILD)/views ECO_CASES=$(GRADE_CASES)

# Equivalence of the stitched netlist with the grade's RTL, and its case: the gate that
# holds cluster_valid low in reset left out, which the proof must not pass
GRADE_EQUIV_CASE_PORT := cluster_valid
grade-equiv-case:
	@folder=$(GRADE_DIR)/equiv_case; mkdir -p $$folder; \
	python3 tests/cases/gate_dropped.py --netlist $(GRADE_BUILD)/results/5_scan_stitch.v --port $(GRADE_EQUIV_CASE_PORT) \
		--out $$folder/netlist.v || exit 1; \
	( $(call equivalence,$$folder,$(TOP),$(addprefix $(GRADE_SRC)/,$(RTL)),$$folder/netlist.v,$(GRADE_BUILD)/synth/hints) ) \
		> $$folder/case.log 2>&1 && checked=pass || checked=fail; \
	verdict=$$($(call equivalence_verdict,$$folder)); \
	if [ $$checked = fail ] && [ "$$verdict" = "different $(GRADE_EQUIV_CASE_PORT)" ]; then \
		echo "grade-equiv-case: the proof found $(GRADE_EQUIV_CASE_PORT) different without its gate, as it must"; \
	else \
		echo "grade-equiv-case: the proof without the gate in front of $(GRADE_EQUIV_CASE_PORT) ended $$checked ($$verdict), see $$folder"; exit 1; \
	fi

# The installed sign-off on the grade's configuration, then the testbench on the grade's
# RTL, the lock-step check against release 1.2's RTL and its case, equivalence and its
# case, the own post-layout checks with their cases, the views with their check and the
# LEF against release 1.2's. Every step runs, and any miss fails.
grade-signoff: grade-gds
	@status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for target in grade-bench grade-lockstep grade-lockstep-case grade-equiv grade-equiv-case grade-checks grade-views \
		grade-lef grade-checks-cases grade-views-check grade-views-check-case; do \
		$(MAKE) --no-print-directory $$target || { echo "grade-signoff: $$target failed"; status=1; }; \
	done; \
	echo "make grade-signoff: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# make views writes the grade's views as well, in $(GRADE_BUILD)/views
ifeq ($(VIEWS),$(BUILD)/views)
views: grade-views
endif
