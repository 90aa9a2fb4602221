# Release 1.2: the counter snapshot with clear, implemented again from its RTL by the
# released flow in release 1.1's outline and pins. Release 1.1's RTL, tests and scripts
# stay as they are; the patch is applied to a copy.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/snapshot_clear.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CONFIG := signoff/$(TOP)_snapshot_clear.toml
ECO_COPIED := rtl tb model design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

# Patched copy
$(eval $(call stage_inputs,eco_source,$(ECO_PATCH) $(ECO_COPIED_FILES) eco/design_json.py))
$(ECO_DESIGN): $(STAMPS)/eco_source.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/design_json.py --design $(ECO_SRC)/design.json --source $(ECO_SRC) --out $@

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

# Release 1.2's flow: the released stages in their own folder with release 1.2's design
# file and release 1.1's constraints and settings. The pins come from the committed pin
# file, so that the block's pins and LEF stay exactly the released ones. eco-TARGET makes
# TARGET of the released Makefile there (eco-synth, eco-floorplan, eco-route, eco-gds
# and so on).
ECO_BUILD := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_BUILD)/final
ECO_PINS := flow/pins.txt
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) FLOW_RELEASE=1.2 \
	FLOW_PINS=$(ECO_PINS) SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-%: $(ECO_DESIGN) FORCE
	$(ECO_MAKE) $*

# Equivalence of the stitched netlist with release 1.2's RTL is the flow's own (eco-equiv).
# Its case leaves out the gate that holds cluster_valid low in reset, which the proof
# must not pass.
ECO_EQUIV_CASE_PORT := cluster_valid
eco-equiv-case: $(ECO_DESIGN)
	@folder=$(ECO_DIR)/equiv_case; mkdir -p $$folder; \
	python3 tests/cases/gate_dropped.py --netlist $(ECO_BUILD)/results/5_scan_stitch.v --port $(ECO_EQUIV_CASE_PORT) \
		--out $$folder/netlist.v || exit 1; \
	( $(call equivalence,$$folder,$(TOP),$(ECO_RTL),$$folder/netlist.v,$(ECO_BUILD)/synth/hints) ) \
		> $$folder/case.log 2>&1 && checked=pass || checked=fail; \
	verdict=$$($(call equivalence_verdict,$$folder)); \
	if [ $$checked = fail ] && [ "$$verdict" = "different $(ECO_EQUIV_CASE_PORT)" ]; then \
		echo "eco-equiv-case: the proof found $(ECO_EQUIV_CASE_PORT) different without its gate, as it must"; \
	else \
		echo "eco-equiv-case: the proof without the gate in front of $(ECO_EQUIV_CASE_PORT) ended $$checked ($$verdict), see $$folder"; exit 1; \
	fi

.PHONY: eco-equiv-case

# The patched testbench on the patched RTL, every run with the late-synchronizer build,
# run inside the copy, where its design file names the patched sources
eco-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO_DIR))/bench FLOW_HOME=$(FLOW_HOME)

.PHONY: eco-bench

# Sign-off of release 1.2: the installed sign-off on its configuration, whose frozen
# start is release 1.1's final DEF, then equivalence and its case, the testbench on both
# RTLs, the own post-layout checks with their cases, and the views with their check.
# Every step runs, and any miss fails.
eco-signoff: eco-gds $(FINAL)/$(TOP).def
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for target in eco-equiv eco-equiv-case eco-bench eco-bench-base-fails eco-bench-cases eco-checks eco-views \
		eco-checks-cases eco-views-check eco-views-check-case; do \
		$(MAKE) --no-print-directory $$target || { echo "eco-signoff: $$target failed"; status=1; }; \
	done; \
	echo "make eco-signoff: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

.PHONY: eco-signoff

# make views writes release 1.2's views as well, in $(ECO_BUILD)/views
ifeq ($(VIEWS),$(BUILD)/views)
views: eco-views
endif
