# Release 1.1's RTL under the release 1.2 testbench and model: every run of snapshots with clear must fail

ECO_SRC ?= build/eco/src
BASE_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
FLOW_HOME ?= /opt/orfs/flow

ECO_BASE_DIR := build/eco/bench_base
ECO_BASE_JOBS ?= 4
ECO_BASE_TOP := honeyeater_gpd_tb
ECO_BASE_BIN := $(ECO_BASE_DIR)/obj/V$(ECO_BASE_TOP)
ECO_BASE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_BASE_SOURCES := $(ECO_SRC)/model/gpd_model_pkg.sv $(ECO_SRC)/tb/gpd_memory_log_pkg.sv \
                    $(ECO_SRC)/tb/models/fakeregfile_128x64.sv $(ECO_SRC)/tb/models/fakeram7_64x256.sv \
                    $(BASE_RTL) $(ECO_SRC)/tb/honeyeater_gpd_tb.sv

# The new runs, as the patched bench lists them (test, or test.seed), read once the copy exists
ECO_BASE_RUNS = $$(sed -n 's/^BENCH_CLEAR_RUNS := //p' $(ECO_SRC)/tb/bench.mk)

.PHONY: eco-bench-base-build eco-bench-base-fails

eco-bench-base-build: $(ECO_BASE_BIN)

$(ECO_BASE_BIN): $(ECO_DESIGN) $(ECO_BASE_SOURCES) $(ECO_BASE_CELLS)
	@test -n "$(strip $(BASE_RTL))" || { echo "eco bench: no release 1.1 RTL (BASE_RTL)"; exit 1; }
	@mkdir -p $(ECO_BASE_DIR)
	verilator --binary --timing -j $(ECO_BASE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module $(ECO_BASE_TOP) --Mdir $(ECO_BASE_DIR)/obj -o V$(ECO_BASE_TOP) \
	  $(ECO_BASE_SOURCES) $(ECO_BASE_CELLS) > $(ECO_BASE_DIR)/build.log 2>&1 \
	  || (tail -40 $(ECO_BASE_DIR)/build.log; exit 1)

# Both core periods of the specification: release 1.2's and the 1,200 MHz grade's
ECO_BENCH_PERIODS := 0.9375 0.83333

# A run counts as failing only with the bench's own verdict BENCH FAIL; a run
# that ends without a verdict cannot be judged and fails the target.
eco-bench-base-fails: $(ECO_BASE_BIN)
	@mkdir -p $(ECO_BASE_DIR)/logs
	@runs="$(ECO_BASE_RUNS)"; \
	test -n "$$runs" || { echo "eco bench: no BENCH_CLEAR_RUNS in $(ECO_SRC)/tb/bench.mk"; exit 1; }; \
	status=0; \
	for period in $(ECO_BENCH_PERIODS); do \
	  for run in $$runs; do \
	    test=$${run%%.*}; seed=$${run#$$test}; seed=$${seed#.}; \
	    log=$(ECO_BASE_DIR)/logs/$$run.$$period.log; \
	    $(ECO_BASE_BIN) +test=$$test $${seed:++seed=$$seed} +period_ns=$$period \
	      +verilator+rand+reset+2 +verilator+seed+7 > $$log 2>&1; \
	    first=$$(grep -m1 '^ERROR' $$log | sed 's/^ERROR at [^:]*: //'); \
	    if grep -q '^BENCH FAIL' $$log; then \
	      printf '%-18s %-8s fails as required: %s\n' $$run $$period "$$first"; \
	    elif grep -q '^BENCH PASS' $$log; then \
	      printf '%-18s %-8s PASSES on release 1.1, must fail\n' $$run $$period; status=1; \
	    else \
	      printf '%-18s %-8s ended without a verdict, see %s\n' $$run $$period $$log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# Cases of the bench's snapshot and reorder checks. Each names a design (the
# patched copy, or the copy with a fault from eco/cases), a run, the periods and
# plusargs, and the message that the check must fail with.
ECO_CASE_DIR := build/eco/cases
ECO_CASE_PATCHES := $(wildcard eco/cases/*.patch)
ECO_BENCH_CASES := clear_copy_late:clear_edges::0.9375,0.83333:a~plain~snapshot~holds~the~events~up~to \
             triangle_beats_swapped:workload::0.9375:oldest~bank~read~not~yet~published \
             :clear_intervals.1:+demo_fail=snapshot_loop:0.9375,0.83333:bench:~only \
             :clear_edges:+demo_fail=edge_clearance:0.83333:under~the~40~ps~clearance

# The copy with a fault, and its bench, built from the patched copy
$(ECO_CASE_DIR)/%/obj/V$(ECO_BASE_TOP): eco/cases/%.patch $(ECO_DESIGN) $(ECO_BASE_CELLS)
	rm -rf $(ECO_CASE_DIR)/$*
	mkdir -p $(ECO_CASE_DIR)/$*
	cp -r $(ECO_SRC) $(ECO_CASE_DIR)/$*/src
	patch -p1 -s -d $(ECO_CASE_DIR)/$*/src < $<
	$(MAKE) --no-print-directory -C $(ECO_CASE_DIR)/$*/src -f tb/bench.mk \
	  $(abspath $(ECO_CASE_DIR))/$*/obj/V$(ECO_BASE_TOP) BENCH_DIR=$(abspath $(ECO_CASE_DIR))/$* \
	  BENCH_JOBS=$(ECO_BASE_JOBS) FLOW_HOME=$(FLOW_HOME)

.PHONY: eco-bench-cases
eco-bench-cases: $(foreach patch,$(ECO_CASE_PATCHES),$(ECO_CASE_DIR)/$(basename $(notdir $(patch)))/obj/V$(ECO_BASE_TOP))
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench-build BENCH_DIR=$(abspath $(ECO_DIR))/bench \
	  BENCH_JOBS=$(ECO_BASE_JOBS) FLOW_HOME=$(FLOW_HOME)
	@mkdir -p $(ECO_CASE_DIR)/logs
	@status=0; \
	for entry in $(ECO_BENCH_CASES); do \
	  design=$$(echo $$entry | cut -d: -f1); run=$$(echo $$entry | cut -d: -f2); \
	  plusargs=$$(echo $$entry | cut -d: -f3); periods=$$(echo $$entry | cut -d: -f4 | tr , ' '); \
	  message=$$(echo $$entry | cut -d: -f5- | tr '~' ' '); \
	  if [ -n "$$design" ]; then bin=$(ECO_CASE_DIR)/$$design/obj/V$(ECO_BASE_TOP); \
	  else design=patched; bin=$(ECO_DIR)/bench/obj/V$(ECO_BASE_TOP); fi; \
	  test=$${run%%.*}; seed=$${run#$$test}; seed=$${seed#.}; \
	  for period in $$periods; do \
	    name="$$design $$run $${plusargs:-(none)} $$period"; \
	    log=$(ECO_CASE_DIR)/logs/$$design.$$run.$$period$$(echo $$plusargs | tr -c 'a-z_\n' '.').log; \
	    $$bin +test=$$test $${seed:++seed=$$seed} +period_ns=$$period $$plusargs \
	      +verilator+rand+reset+2 +verilator+seed+7 > $$log 2>&1; \
	    if ! grep -q '^BENCH FAIL' $$log; then \
	      printf '%s: %s, must fail\n' "$$name" "$$(grep -m1 '^BENCH' $$log || echo no verdict)"; status=1; \
	    elif ! grep '^ERROR' $$log | grep -qF "$$message"; then \
	      printf '%s: fails, but not with "%s": %s\n' "$$name" "$$message" "$$(grep -m1 '^ERROR' $$log)"; status=1; \
	    else \
	      printf '%s: fails as required: %s\n' "$$name" "$$(grep '^ERROR' $$log | grep -m1 -F "$$message" | sed 's/^ERROR at [^:]*: //')"; \
	    fi; \
	  done; \
	done; \
	exit $$status
