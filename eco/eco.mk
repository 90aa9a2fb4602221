# Release 1.2: the counter snapshot with clear, as a functional ECO on release 1.1's
# routed database. Release 1.1's RTL, tests and scripts stay as they are; the patch is
# applied to a copy, and the ECO's script works on a copy of the routed database.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/snapshot_clear.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_FINAL := $(ECO_DIR)/final
ECO_CONFIG := signoff/$(TOP)_snapshot_clear.toml
ECO_BASE_DB := $(RESULTS)/11_eco.odb
ECO_COPIED := rtl tb model design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)

ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
eco_timed = start=$$(date +%s); $(1); status=$$?; echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/runtimes.txt; exit $$status

# Patched copy
$(eval $(call stage_inputs,eco_source,$(ECO_PATCH) $(ECO_COPIED_FILES) eco/design_json.py))
$(ECO_DESIGN): $(STAMPS)/eco_source.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/design_json.py --design $(ECO_SRC)/design.json --source $(ECO_SRC) --out $@

# The patched RTL synthesized afresh: the netlist that equivalence compares the ECO's with.
# It runs again only when the patched RTL's content changes, not with each new copy.
$(ECO_RTL): $(ECO_DESIGN) ;
$(eval $(call stage_inputs,eco_synth,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl))
$(ECO_SYNTH_DIR)/$(TOP).v: $(STAMPS)/eco_synth.md5
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call eco_timed,$(call synthesize,$(TOP),$(ECO_SYNTH_DIR),$(FUNC_SDC),$(ECO_RTL)),synth)

.PHONY: eco-source eco-synth
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# ECO layout
# The script reads the routed database of release 1.1 before fill, edits, places, routes
# and fills it, and writes its own database, reports and chain record.
ECO_LAYOUT := $(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v $(ECO_REPORTS)/scan_chains.txt
$(eval $(call stage_inputs,eco_layout,$(ECO_BASE_DB) $(CHAIN_RECORD) $(FUNC_SDC) $(ROUTE_COMMON) flow/eco_snapshot_clear.tcl))
$(ECO_LAYOUT) &: $(STAMPS)/eco_layout.md5
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(call eco_timed,FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) ECO_BASE_DB=$(ECO_BASE_DB) ECO_CHAIN_RECORD=$(CHAIN_RECORD) \
		$(call layout_script,flow/eco_snapshot_clear.tcl,$(ECO_LOGS)/eco_snapshot_clear.log),layout)
	@grep -v '^  eco_\|^  u_regs' $(ECO_REPORTS)/eco_snapshot_clear.rpt

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def flow/merge_gds.py
	$(call eco_timed,$(call merge_gds,$<,$@,$(ECO_LOGS)/gds.log),gds)

# Equivalence of the ECO's netlist with the patched RTL, whose synthesis gives the hints,
# and its failing case: the same netlist with one of the ECO's AND gates left out, so that
# counter bit 37 is never cleared. With release 1.1's hints the proof found no relation
# between the registers within ten minutes. Without the gate the checker ends with no
# answer (exit 2), since it finds no port trace to the difference that its runs show
# in the registers; only a pass would let the case fail. The proof ends its shell with
# the checker's status, so no stage time is written for it.
ECO_EQUIV_CASE_GATE := eco_counter_next_37
eco-equiv: $(ECO_FINAL)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v
	@mkdir -p $(ECO_DIR)/equiv
	$(call equivalence,$(ECO_DIR)/equiv,$(TOP),$(ECO_RTL),$(ECO_FINAL)/$(TOP).v,$(ECO_SYNTH_DIR)/hints)

eco-equiv-case: $(ECO_FINAL)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v
	@folder=$(ECO_DIR)/equiv_case; mkdir -p $$folder; \
	python3 tests/cases/gate_dropped.py --netlist $(ECO_FINAL)/$(TOP).v --gate $(ECO_EQUIV_CASE_GATE) --out $$folder/netlist.v || exit 1; \
	( $(call equivalence,$$folder,$(TOP),$(ECO_RTL),$$folder/netlist.v,$(ECO_SYNTH_DIR)/hints) ) > $$folder/case.log 2>&1 \
		&& checked=pass || checked=fail; \
	verdict=$$($(call equivalence_verdict,$$folder)); \
	if [ $$checked = fail ] && [[ "$$verdict" == different* || "$$verdict" == undecided* ]]; then \
		echo "eco-equiv-case: the proof did not pass without $(ECO_EQUIV_CASE_GATE) ($$verdict), as it must"; \
	else \
		echo "eco-equiv-case: the proof without $(ECO_EQUIV_CASE_GATE) ended $$checked ($$verdict), see $$folder/case.log"; exit 1; \
	fi

.PHONY: eco-layout eco-gds eco-equiv eco-equiv-case
eco-layout: $(ECO_LAYOUT)
eco-gds: $(ECO_FINAL)/$(TOP).gds

# The patched testbench on the patched RTL, every run with the late-synchronizer build,
# run inside the copy, where its design file names the patched sources
eco-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO_DIR))/bench FLOW_HOME=$(FLOW_HOME)

.PHONY: eco-bench

# Sign-off of release 1.2: the installed sign-off on the ECO's configuration, then the
# equivalence proof and its case, the testbench on both RTLs, the own post-layout checks
# with their cases, and the views with their check. Every step runs, and any miss fails.
eco-signoff: $(ECO_FINAL)/$(TOP).gds $(ECO_SYNTH_DIR)/$(TOP).v
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for target in eco-equiv eco-equiv-case eco-bench eco-bench-base-fails eco-bench-cases eco-checks eco-views \
		eco-checks-cases eco-views-check eco-views-check-case; do \
		$(MAKE) --no-print-directory $$target || { echo "eco-signoff: $$target failed"; status=1; }; \
	done; \
	echo "make eco-signoff: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# make views writes release 1.2's views as well. Its own views are written by a sub-make
# of views with the ECO's folder in VIEWS, and the grade's by a sub-make with the grade's
# settings, and neither must come back here.
ifeq ($(VIEWS)$(FLOW_GRADE),$(BUILD)/views)
views: eco-views
endif
eco-views: $(ECO_FINAL)/$(TOP).gds

.PHONY: eco-signoff

# Picture of the new cells over the block, for the run record
$(ECO_REPORTS)/eco_cells.png: $(ECO_FINAL)/$(TOP).def eco/cells_picture.py
	python3 eco/cells_picture.py --def $< --out $@

.PHONY: eco-picture
eco-picture: $(ECO_REPORTS)/eco_cells.png
