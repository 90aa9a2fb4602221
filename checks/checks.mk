# Gate-level checks (include from the top Makefile, or make -f checks/checks.mk)

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
RESULTS ?= build/flow/results
REPORTS ?= build/flow/reports
CHECKS_DIR ?= build/checks

include tools/checks_sim.mk

# Netlist and chain record
# Stage netlists are numbered, so a version sort puts the flow's latest last. Every
# netlist from the scan stitching on keeps the chains that its record lists.
CHECK_NETLIST ?= $(lastword $(shell ls -v $(RESULTS)/*.v 2>/dev/null))
CHAIN_RECORD ?= $(REPORTS)/5_scan_chains.txt
CHECK_NAME = $(basename $(notdir $(CHECK_NETLIST)))
CHECK_MODELS := tb/gpd_memory_log_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv

# The kit models only the RVT cells. The flavours share their logic, so the simulated
# copy of a netlist takes every cell as RVT.
rvt_copy = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

elapsed = awk -v start=$(1) -v end=$$(date +%s%N) 'BEGIN { printf "%.1f s", (end - start) / 1e9 }'

# Scan shift: $(call scan_shift,folder,netlist,record)
# The trace and the simulation both run, and either failing fails the check.
scan_shift = test -f "$(2)" -a -f "$(3)" || { echo "scan-shift: no netlist '$(2)' or chain record '$(3)'"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1); \
	start=$$(date +%s%N); \
	echo "scan-shift: $(2), chains from $(3)"; \
	python3 checks/scan_shift/chains.py --netlist $(2) --record $(3) --include $(1)/chains.svh > $(1)/trace.txt; \
	trace=$$?; \
	$(call rvt_copy,$(2),$(1)/netlist.v); \
	$(call netlist_sim,scan_shift_tb,$(1),$(CHECK_MODELS) $(1)/netlist.v checks/scan_shift/scan_shift_tb.sv); \
	sim=$$?; \
	grep -E '^TRACE' $(1)/trace.txt; \
	grep -E '^chain [0-9]+:' $(1)/sim.log | head -20; \
	grep -oE 'SHIFT (PASS|FAIL).*' $(1)/sim.log; \
	grep -q 'SHIFT PASS' $(1)/sim.log || sim=1; \
	echo "scan-shift: $$($(call elapsed,$$start)), logs in $(1)"; \
	test $$trace -eq 0 -a $$sim -eq 0

# Unknowns after reset: $(call xprop,folder,netlist)
xprop = test -f "$(2)" || { echo "xprop: no netlist '$(2)'"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1); \
	start=$$(date +%s%N); \
	echo "xprop: $(2)"; \
	$(call rvt_copy,$(2),$(1)/netlist.v); \
	$(call netlist_sim,xprop_tb,$(1),$(CHECK_MODELS) $(1)/netlist.v checks/xprop/xprop_tb.sv); \
	sim=$$?; \
	grep -E ' ns: ' $(1)/sim.log; \
	grep -oE 'XPROP (PASS|FAIL).*' $(1)/sim.log; \
	grep -q 'XPROP PASS' $(1)/sim.log || sim=1; \
	echo "xprop: $$($(call elapsed,$$start)), logs in $(1)"; \
	test $$sim -eq 0

.PHONY: scan-shift xprop scan-shift-case xprop-case

scan-shift:
	@$(call scan_shift,$(CHECKS_DIR)/scan_shift/$(CHECK_NAME),$(CHECK_NETLIST),$(CHAIN_RECORD))

xprop:
	@$(call xprop,$(CHECKS_DIR)/xprop/$(CHECK_NAME),$(CHECK_NETLIST))

# Failing cases
# Each broken netlist or record must fail the check on the broken chain alone: a flop
# stepped over (one short), a scan output driven low, and a chain left out of the record.
SCAN_CASES := skip:7 cut:12 unrecorded:3
CASE_DIR := $(CHECKS_DIR)/cases

scan-shift-case:
	@status=0; \
	for case in $(SCAN_CASES); do \
		fault=$${case%:*}; chain=$${case#*:}; folder=$(CASE_DIR)/scan_shift_$$fault; \
		mkdir -p $$folder; \
		python3 tests/cases/scan_chain_break.py $$fault --chain $$chain --netlist $(CHECK_NETLIST) --record $(CHAIN_RECORD) \
			--out-netlist $$folder/netlist.v --out-record $$folder/record.txt || exit 1; \
		( $(call scan_shift,$$folder/check,$$folder/netlist.v,$$folder/record.txt) ) && checked=pass || checked=fail; \
		others=$$(grep '^TRACE FAIL chain' $$folder/check/trace.txt | grep -v "^TRACE FAIL chain $$chain:"); \
		if [ $$checked = fail ] && [ -z "$$others" ] && grep -q "SHIFT FAIL 1 of 16 chains: $$chain$$" $$folder/check/sim.log; then \
			echo "scan-shift-case $$fault: failed on chain $$chain as it must"; \
		else \
			echo "scan-shift-case $$fault: the check did not fail on chain $$chain alone"; status=1; \
		fi; \
	done; \
	exit $$status

# The cell driving irq has its inputs left open; irq must be unknown in every cycle.
xprop-case:
	@mkdir -p $(CASE_DIR)/xprop_open
	@python3 tests/cases/xprop_open_output.py --port irq --netlist $(CHECK_NETLIST) --out-netlist $(CASE_DIR)/xprop_open/netlist.v
	@( $(call xprop,$(CASE_DIR)/xprop_open/check,$(CASE_DIR)/xprop_open/netlist.v) ) && checked=pass || checked=fail; \
	if [ $$checked = fail ] && awk '$$1 == "irq" && $$3 > 0 && $$3 == $$2 { found = 1 } END { exit !found }' $(CASE_DIR)/xprop_open/check/sim.log; then \
		echo "xprop-case: failed on irq as it must"; \
	else \
		echo "xprop-case: the check did not fail on irq"; exit 1; \
	fi
