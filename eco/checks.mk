# Own checks and hand-off views of release 1.2's layout
# Included by the top Makefile after flow/views.mk and eco/eco.mk, whose names and
# helpers it uses.

ECO_DIR ?= build/eco
ECO_BUILD ?= $(ECO_DIR)/flow
ECO_FINAL ?= $(ECO_BUILD)/final
ECO_FINAL_DB := $(ECO_FINAL)/$(VIEWS_TOP).odb
ECO_FINAL_DEF := $(ECO_FINAL)/$(VIEWS_TOP).def
ECO_FINAL_NETLIST := $(ECO_FINAL)/$(VIEWS_TOP).v
ECO_CHAINS ?= $(ECO_BUILD)/reports/5_scan_chains.txt
ECO_GRID_DEF ?= $(ECO_BUILD)/results/3_power_grid.def
ECO_CHECKS := $(ECO_DIR)/checks
ECO_CASES := $(ECO_DIR)/checks_cases
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEWS_LOGS := $(ECO_DIR)/views_logs

# Release 1.1
ECO_BASE ?= build/flow
ECO_BASE_VIEWS ?= $(ECO_BASE)/views

# Settings of the released targets for release 1.2, on the command line of its sub-make
eco_netlist = CHECK_NETLIST=$(ECO_FINAL_NETLIST) CHAIN_RECORD=$(ECO_CHAINS)
eco_layout = SIGNOFF_DB=$(ECO_FINAL_DB) SIGNOFF_GRID_DEF=$(ECO_GRID_DEF)

.PHONY: eco-checks eco-checks-cases eco-legal eco-legal-case eco-lef-case eco-liberty-case eco-views eco-views-check eco-views-check-case

# Floorplan and scan targets
# The released floorplan check runs on the grid and stitched stages, and the final DEF
# is checked here as a legal stage as well: macros, pins, layers, no cell in a macro
# keep-out, and every chain from scan_in to scan_out on one clock.
eco-legal:
	@test -f $(ECO_FINAL_DEF) || { echo "eco-legal: no final DEF '$(ECO_FINAL_DEF)'"; exit 1; }
	@mkdir -p $(ECO_CHECKS)/floorplan
	@echo "eco-legal: $(ECO_FINAL_DEF) at the legal stage"
	@( $(call floorplan_check,legal,$(ECO_FINAL_DEF),$(ECO_CHECKS)/floorplan/floorplan_check.txt) ) \
		&& grep -q '^FLOORPLAN CHECK PASSED' $(ECO_CHECKS)/floorplan/floorplan_check.txt

# The final DEF with one cell in a bank's halo, which must fail on that cell alone
eco-legal-case:
	@test -f $(ECO_FINAL_DEF) || { echo "$@: no final DEF '$(ECO_FINAL_DEF)'"; exit 1; }
	@$(call keepout_case,$(ECO_FINAL_DEF),$(ECO_CASES)/keepout,$@)

# The released block's own checks on release 1.2's layout: floorplan and scan targets,
# scan shift, unknowns after reset, cells, utilization, port clock, bus hops, bus plan
# and clock tree. Every check runs, and any miss fails the target.
eco-checks:
	@failed=""; \
	$(ECO_MAKE) check || failed="$$failed check"; \
	$(MAKE) --no-print-directory eco-legal || failed="$$failed eco-legal"; \
	for check in scan-shift xprop; do \
		$(ECO_MAKE) $$check $(eco_netlist) CHECKS_DIR=$(ECO_CHECKS) || failed="$$failed $$check"; \
	done; \
	$(ECO_MAKE) signoff-checks $(eco_layout) CHECKS_DIR=$(ECO_CHECKS) || failed="$$failed signoff-checks"; \
	echo "eco-checks: $${failed:+failed:}$${failed:-all passed}"; \
	test -z "$$failed"

# LEF equality: $(call lef_same,release 1.1's LEF,release 1.2's LEF,diff)
# Neither LEF has a line with a date or run name (the first line names the writer's
# version and build), so no line is left out of the comparison.
lef_same = test -f "$(1)" -a -f "$(2)" || { echo "lef: no LEF '$(1)' or '$(2)'"; exit 1; }; \
	mkdir -p $(dir $(3)); rm -f $(3); \
	cmp -s $(1) $(2); status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "lef: $(2) equals $(1) byte for byte"; \
	elif [ $$status -eq 1 ]; then \
		diff $(1) $(2) > $(3); \
		lines=$$(grep -c '^>' $(3)); \
		echo "MISS LEF: $(2) differs from $(1) in $$lines line$$([ $$lines -eq 1 ] || echo s), see $(3)"; \
		grep '^[<>]' $(3) | head -6; \
		echo "lef: failed"; \
	else \
		echo "lef: $(1) and $(2) could not be compared"; \
	fi; \
	test $$status -eq 0

ECO_MODELS := $(VIEWS_CORNERS) $(addprefix shift_,$(VIEWS_CORNERS))
liberty_changes = python3 eco/liberty_changes.py --base $(1) --eco $(2) --top $(VIEWS_TOP) --models '$(3)' --out $(4)

# Views
# The released views of release 1.2's layout, then its LEF against release 1.1's and the
# Liberty report. The manifest takes every file in the folder for a view and stops on one
# it has no kind for, so the Liberty report is removed before the views are written.
eco-views: $(ECO_DESIGN)
	@rm -f $(ECO_VIEWS)/liberty_changes.txt
	@$(ECO_MAKE) views || { echo "eco-views: the views were not written"; exit 1; }
	@failed=""; \
	( $(call lef_same,$(ECO_BASE_VIEWS)/$(VIEWS_TOP).lef,$(ECO_VIEWS)/$(VIEWS_TOP).lef,$(ECO_VIEWS_LOGS)/lef.diff) ) \
		|| failed="$$failed LEF"; \
	$(call liberty_changes,$(ECO_BASE_VIEWS),$(ECO_VIEWS),$(ECO_MODELS),$(ECO_VIEWS)/liberty_changes.txt) \
		|| failed="$$failed Liberty"; \
	echo "eco-views: $${failed:+failed:}$${failed:-written, LEF as in release 1.1, Liberty pins as in release 1.1}"; \
	test -z "$$failed"

eco-views-check: $(ECO_DESIGN)
	@$(ECO_MAKE) views-check

eco-views-check-case: $(ECO_DESIGN)
	@$(ECO_MAKE) views-check-case

# Failing cases
eco-checks-cases:
	@failed=""; \
	for case in scan-shift-case xprop-case; do \
		$(ECO_MAKE) $$case $(eco_netlist) CHECKS_DIR=$(ECO_CASES) CASE_DIR=$(ECO_CASES) || failed="$$failed $$case"; \
	done; \
	$(ECO_MAKE) signoff-checks-cases $(eco_layout) CHECKS_DIR=$(ECO_CASES) SIGNOFF_CASE_DIR=$(ECO_CASES) \
		|| failed="$$failed signoff-checks-cases"; \
	for case in eco-legal-case eco-lef-case eco-liberty-case; do \
		$(MAKE) --no-print-directory $$case || failed="$$failed $$case"; \
	done; \
	echo "eco-checks-cases: $${failed:+failed:}$${failed:-every case failed its check as it must}"; \
	test -z "$$failed"

# A west page pin of release 1.2's LEF moved one M4 track (48 nm), which must fail the
# comparison on that pin's rectangles and nothing else
ECO_LEF_CASE_PIN = page_data[17]
pin_rectangles = awk -v pin='$(ECO_LEF_CASE_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	inside && $$1 == "RECT" { print } $$1 == "END" && $$2 == pin { inside = 0 }' $(1)
eco-lef-case:
	@test -f $(ECO_VIEWS)/$(VIEWS_TOP).lef || { echo "$@: no $(ECO_VIEWS)/$(VIEWS_TOP).lef, run make eco-views first"; exit 1; }
	@folder=$(ECO_CASES)/lef_pin_moved; rm -rf $$folder; \
	python3 tests/cases/views_break.py pin-moved --views $(ECO_VIEWS) --file $(VIEWS_TOP).lef --pin '$(ECO_LEF_CASE_PIN)' \
		--step 0.048 --out $$folder/views || exit 1; \
	( $(call lef_same,$(ECO_BASE_VIEWS)/$(VIEWS_TOP).lef,$$folder/views/$(VIEWS_TOP).lef,$$folder/lef.diff) ) && checked=pass || checked=fail; \
	removed=$$(sed -n 's/^< //p' $$folder/lef.diff 2> /dev/null); \
	added=$$(sed -n 's/^> //p' $$folder/lef.diff 2> /dev/null); \
	if [ $$checked = fail ] && [ -n "$$added" ] \
		&& [ "$$removed" = "$$($(call pin_rectangles,$(ECO_BASE_VIEWS)/$(VIEWS_TOP).lef))" ] \
		&& [ "$$added" = "$$($(call pin_rectangles,$$folder/views/$(VIEWS_TOP).lef))" ]; then \
		echo '$@: failed on $(ECO_LEF_CASE_PIN) as it must'; \
	else \
		echo '$@: the comparison did not fail on $(ECO_LEF_CASE_PIN) alone'; exit 1; \
	fi

# Release 1.2's SS model with irq renamed, which the Liberty report must fail on that pin alone
ECO_LIBERTY_CASE_PIN = irq
eco-liberty-case:
	@test -f $(ECO_VIEWS)/$(VIEWS_TOP)_slow.lib || { echo "$@: no $(ECO_VIEWS)/$(VIEWS_TOP)_slow.lib, run make eco-views first"; exit 1; }
	@folder=$(ECO_CASES)/liberty_pin_renamed; rm -rf $$folder; mkdir -p $$folder/views; \
	sed 's/pin("$(ECO_LIBERTY_CASE_PIN)")/pin("$(ECO_LIBERTY_CASE_PIN)_renamed")/' $(ECO_VIEWS)/$(VIEWS_TOP)_slow.lib \
		> $$folder/views/$(VIEWS_TOP)_slow.lib; \
	if cmp -s $(ECO_VIEWS)/$(VIEWS_TOP)_slow.lib $$folder/views/$(VIEWS_TOP)_slow.lib; then \
		echo "$@: no pin $(ECO_LIBERTY_CASE_PIN) to rename"; exit 1; \
	fi; \
	( $(call liberty_changes,$(ECO_BASE_VIEWS),$$folder/views,slow,$$folder/liberty_changes.txt) ) > $$folder/report.log \
		&& checked=pass || checked=fail; \
	grep '^MISS' $$folder/report.log; \
	if [ $$checked = fail ] && [ "$$(grep -c '^MISS' $$folder/report.log)" -eq 2 ] \
		&& grep -qF 'pin $(ECO_LIBERTY_CASE_PIN) only in release 1.1' $$folder/report.log \
		&& grep -qF 'pin $(ECO_LIBERTY_CASE_PIN)_renamed only in release 1.2' $$folder/report.log; then \
		echo "$@: failed on $(ECO_LIBERTY_CASE_PIN) as it must"; \
	else \
		echo "$@: the report did not fail on $(ECO_LIBERTY_CASE_PIN) alone"; exit 1; \
	fi
