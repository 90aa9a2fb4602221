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

# A run counts as failing only with the bench's own verdict BENCH FAIL; a run
# that ends without a verdict cannot be judged and fails the target.
eco-bench-base-fails: $(ECO_BASE_BIN)
	@mkdir -p $(ECO_BASE_DIR)/logs
	@runs="$(ECO_BASE_RUNS)"; \
	test -n "$$runs" || { echo "eco bench: no BENCH_CLEAR_RUNS in $(ECO_SRC)/tb/bench.mk"; exit 1; }; \
	status=0; \
	for run in $$runs; do \
	  test=$${run%%.*}; seed=$${run#$$test}; seed=$${seed#.}; \
	  log=$(ECO_BASE_DIR)/logs/$$run.log; \
	  $(ECO_BASE_BIN) +test=$$test $${seed:++seed=$$seed} +period_ns=0.9375 \
	    +verilator+rand+reset+2 +verilator+seed+7 > $$log 2>&1; \
	  first=$$(grep -m1 '^ERROR' $$log | sed 's/^ERROR at [^:]*: //'); \
	  if grep -q '^BENCH FAIL' $$log; then \
	    printf '%-18s fails as required: %s\n' $$run "$$first"; \
	  elif grep -q '^BENCH PASS' $$log; then \
	    printf '%-18s PASSES on release 1.1, must fail\n' $$run; status=1; \
	  else \
	    printf '%-18s ended without a verdict, see %s\n' $$run $$log; status=1; \
	  fi; \
	done; \
	exit $$status
