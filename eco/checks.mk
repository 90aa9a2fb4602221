# Own checks and hand-off views of the release 1.2 ECO layout
# Included by the top Makefile after flow/views.mk, whose names and helpers it uses.

ECO_DIR ?= build/eco
ECO_FINAL ?= $(ECO_DIR)/final
ECO_FINAL_DB := $(ECO_FINAL)/$(VIEWS_TOP).odb
ECO_FINAL_DEF := $(ECO_FINAL)/$(VIEWS_TOP).def
ECO_FINAL_NETLIST := $(ECO_FINAL)/$(VIEWS_TOP).v
ECO_FINAL_GDS := $(ECO_FINAL)/$(VIEWS_TOP).gds
ECO_CHAINS ?= $(ECO_DIR)/reports/scan_chains.txt
ECO_CHECKS := $(ECO_DIR)/checks
ECO_CASES := $(ECO_DIR)/checks_cases
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEWS_LOGS := $(ECO_DIR)/views_logs
ECO_VIEWS_CHECK := $(ECO_DIR)/views_check

# Release 1.1
ECO_BASE ?= build/flow
ECO_BASE_GRID_DEF ?= $(ECO_BASE)/results/3_power_grid.def
ECO_BASE_VIEWS ?= $(ECO_BASE)/views

# Settings of the base's targets for the ECO
# The sub-make takes them on its command line, which also carries them down to the
# sub-makes of signoff-checks and signoff-checks-cases.
ECO_SUBMAKE := --no-print-directory -f $(firstword $(MAKEFILE_LIST))
eco_netlist = CHECK_NETLIST=$(ECO_FINAL_NETLIST) CHAIN_RECORD=$(ECO_CHAINS)
eco_layout = SIGNOFF_DB=$(ECO_FINAL_DB) SIGNOFF_GRID_DEF=$(ECO_BASE_GRID_DEF)
eco_views = VIEWS_FINAL=$(ECO_FINAL) VIEWS_DB=$(ECO_FINAL_DB) VIEWS_DEF=$(ECO_FINAL_DEF) VIEWS_GDS=$(ECO_FINAL_GDS) \
	VIEWS_LAYOUT= VIEWS=$(ECO_VIEWS) VIEWS_LOGS=$(ECO_VIEWS_LOGS) \
	VIEWS_CHECK_DIR=$(ECO_VIEWS_CHECK) VIEWS_CASE_DIR=$(ECO_VIEWS_CHECK)_cases

.PHONY: eco-checks eco-checks-cases eco-floorplan eco-lef-case eco-liberty-case eco-views eco-views-check eco-views-check-case

# Floorplan and scan targets
# The ECO keeps release 1.1's floorplan and grid, so the grid stage is not rebuilt and
# signoff-utilization holds release 1.1's grid DEF to every floorplan-stage rule. The
# ECO's final DEF is checked here as a legal stage: macros, pins, layers, no cell in a
# macro keep-out, and every chain from scan_in to scan_out on one clock.
eco-floorplan:
	@test -f $(ECO_FINAL_DEF) || { echo "eco-floorplan: no ECO DEF '$(ECO_FINAL_DEF)'"; exit 1; }
	@mkdir -p $(ECO_CHECKS)/floorplan
	@echo "eco-floorplan: $(ECO_FINAL_DEF) at the legal stage"
	@( $(call floorplan_check,legal,$(ECO_FINAL_DEF),$(ECO_CHECKS)/floorplan/floorplan_check.txt) ) \
		&& grep -q '^FLOORPLAN CHECK PASSED' $(ECO_CHECKS)/floorplan/floorplan_check.txt

# Every check runs, and any miss fails the target.
eco-checks:
	@failed=""; \
	$(MAKE) $(ECO_SUBMAKE) eco-floorplan || failed="$$failed eco-floorplan"; \
	for check in scan-shift xprop; do \
		$(MAKE) $(ECO_SUBMAKE) $$check $(eco_netlist) CHECKS_DIR=$(ECO_CHECKS) || failed="$$failed $$check"; \
	done; \
	$(MAKE) $(ECO_SUBMAKE) signoff-checks $(eco_layout) CHECKS_DIR=$(ECO_CHECKS) || failed="$$failed signoff-checks"; \
	echo "eco-checks: $${failed:+failed:}$${failed:-all passed}"; \
	test -z "$$failed"

# LEF equality: $(call lef_same,release 1.1's LEF,the ECO's LEF,diff)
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
# The views leave the ECO's final folder to the rules that write it (VIEWS_LAYOUT is
# empty), so that no view can set off a layout stage of release 1.1 or the ECO. They are
# therefore all written afresh each time (-B), and the views check refuses views older
# than the layout. The manifest takes every file in the folder for a view and stops on
# one it has no kind for, so the Liberty report is removed before the views are written.
eco-views:
	@test -f $(ECO_FINAL_DB) -a -f $(ECO_FINAL_GDS) || { echo "eco-views: no ECO database '$(ECO_FINAL_DB)' or GDS '$(ECO_FINAL_GDS)'"; exit 1; }
	@rm -f $(ECO_VIEWS)/liberty_changes.txt
	@$(MAKE) $(ECO_SUBMAKE) -B views $(eco_views) || { echo "eco-views: the views were not written"; exit 1; }
	@failed=""; \
	( $(call lef_same,$(ECO_BASE_VIEWS)/$(VIEWS_TOP).lef,$(ECO_VIEWS)/$(VIEWS_TOP).lef,$(ECO_VIEWS_LOGS)/lef.diff) ) \
		|| failed="$$failed LEF"; \
	$(call liberty_changes,$(ECO_BASE_VIEWS),$(ECO_VIEWS),$(ECO_MODELS),$(ECO_VIEWS)/liberty_changes.txt) \
		|| failed="$$failed Liberty"; \
	echo "eco-views: $${failed:+failed:}$${failed:-written, LEF as in release 1.1, Liberty pins as in release 1.1}"; \
	test -z "$$failed"

views_current = for file in $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS); do \
		test $(ECO_VIEWS)/manifest.txt -nt $$file || { echo "$(1): $(ECO_VIEWS) is older than $$file, run make eco-views first"; exit 1; }; \
	done

eco-views-check:
	@$(call views_current,$@)
	@$(MAKE) $(ECO_SUBMAKE) views-check $(eco_views)

eco-views-check-case:
	@$(call views_current,$@)
	@$(MAKE) $(ECO_SUBMAKE) views-check-case $(eco_views)

# Failing cases
eco-checks-cases:
	@failed=""; \
	for case in scan-shift-case xprop-case; do \
		$(MAKE) $(ECO_SUBMAKE) $$case $(eco_netlist) CHECKS_DIR=$(ECO_CASES) CASE_DIR=$(ECO_CASES) || failed="$$failed $$case"; \
	done; \
	$(MAKE) $(ECO_SUBMAKE) signoff-checks-cases $(eco_layout) CHECKS_DIR=$(ECO_CASES) SIGNOFF_CASE_DIR=$(ECO_CASES) \
		|| failed="$$failed signoff-checks-cases"; \
	for case in eco-lef-case eco-liberty-case; do \
		$(MAKE) $(ECO_SUBMAKE) $$case || failed="$$failed $$case"; \
	done; \
	echo "eco-checks-cases: $${failed:+failed:}$${failed:-every case failed its check as it must}"; \
	test -z "$$failed"

# A west page pin of the ECO's LEF moved one M4 track (48 nm), which must fail the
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

# The ECO's SS model with irq renamed, which the Liberty report must fail on that pin alone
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
		&& grep -qF 'pin $(ECO_LIBERTY_CASE_PIN)_renamed only in the ECO' $$folder/report.log; then \
		echo "$@: failed on $(ECO_LIBERTY_CASE_PIN) as it must"; \
	else \
		echo "$@: the report did not fail on $(ECO_LIBERTY_CASE_PIN) alone"; exit 1; \
	fi
