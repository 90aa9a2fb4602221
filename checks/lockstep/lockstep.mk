# Lock-step check: the grade's RTL against release 1.2's, port for port at every clock edge

LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_REF ?= build/eco/src
LOCKSTEP_DUT ?= build/grade_1200/src
LOCKSTEP_JOBS ?= 2
LOCKSTEP_PERIOD_NS ?= 0.83333
LOCKSTEP_DESIGN ?= build/grade_1200/design.json
LOCKSTEP_CONFIG ?= signoff/honeyeater_gpd_1200.toml
LOCKSTEP_CASE_PATCH ?= tests/cases/lockstep_irq_late.patch
LOCKSTEP_CASE_PORT ?= ahb:irq
LOCKSTEP_ONLY ?=
LOCKSTEP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LOCKSTEP_BIN := obj/Vhoneyeater_gpd_tb

# Runs that fail the bench on release 1.2's RTL at this period, which still need equal traces
LOCKSTEP_MISSES ?=

# Bench build of one copy's RTL
# The testbench, model and memory models come from the reference copy for every build,
# so that the RTL is the only difference. The build reruns when a source's content or
# the list of sources changes.
define lockstep_build
	@test -f $(1)/design.json || { echo "lockstep: no design.json in $(1)"; exit 1; }
	@mkdir -p $(2)
	@rtl=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"] if f.startswith("rtl/")))' $(1)) \
	  && test -n "$$rtl" || { echo "lockstep: no RTL listed in $(1)/design.json"; exit 1; }; \
	sources="$(LOCKSTEP_REF)/model/gpd_model_pkg.sv $(LOCKSTEP_REF)/tb/gpd_memory_log_pkg.sv \
	  $(LOCKSTEP_REF)/tb/models/fakeregfile_128x64.sv $(LOCKSTEP_REF)/tb/models/fakeram7_64x256.sv \
	  $$rtl $(LOCKSTEP_REF)/tb/honeyeater_gpd_tb.sv checks/lockstep/gpd_lockstep_logger.sv $(LOCKSTEP_CELLS)"; \
	md5sum $$sources > $(2)/sources.md5.new || exit 1; \
	if cmp -s $(2)/sources.md5.new $(2)/sources.md5 && test -x $(2)/$(LOCKSTEP_BIN); then \
	  rm $(2)/sources.md5.new; echo "lockstep: $(2) is up to date with $(1)"; \
	else \
	  rm -f $(2)/sources.md5; echo "lockstep: building $(1) in $(2)"; \
	  verilator --binary --timing -j $(LOCKSTEP_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique \
	    --top-module honeyeater_gpd_tb --Mdir $(2)/obj -o Vhoneyeater_gpd_tb \
	    $$sources > $(2)/build.log 2>&1 || { tail -40 $(2)/build.log; exit 1; }; \
	  mv $(2)/sources.md5.new $(2)/sources.md5; \
	fi
endef

lockstep_check = python3 checks/lockstep/lockstep.py --design $(LOCKSTEP_DESIGN) --config $(LOCKSTEP_CONFIG) \
	--period $(LOCKSTEP_PERIOD_NS) --jobs $(LOCKSTEP_JOBS) --only "$(LOCKSTEP_ONLY)" --ref-bin $(LOCKSTEP_DIR)/ref/$(LOCKSTEP_BIN)

# The default copies are made when missing or out of date
lockstep_sources := $(if $(filter $(ECO_SRC),$(LOCKSTEP_REF)),$(ECO_DESIGN)) \
                    $(if $(filter $(GRADE_SRC),$(LOCKSTEP_DUT)),$(GRADE_DESIGN))

.PHONY: grade-lockstep grade-lockstep-case lockstep-ref-build lockstep-grade-build lockstep-case-build

lockstep-ref-build: $(lockstep_sources)
	$(call lockstep_build,$(LOCKSTEP_REF),$(LOCKSTEP_DIR)/ref)

lockstep-grade-build: $(lockstep_sources)
	$(call lockstep_build,$(LOCKSTEP_DUT),$(LOCKSTEP_DIR)/grade)

grade-lockstep: lockstep-ref-build lockstep-grade-build
	@mkdir -p $(LOCKSTEP_DIR)/runs
	@start=$$(date +%s); \
	$(lockstep_check) --dut-bin $(LOCKSTEP_DIR)/grade/$(LOCKSTEP_BIN) --dut-name grade --out $(LOCKSTEP_DIR)/runs \
	  --misses "$(LOCKSTEP_MISSES)" | tee $(LOCKSTEP_DIR)/report.txt; \
	status=$${PIPESTATUS[0]}; \
	echo "grade-lockstep: $$([ $$status -eq 0 ] && echo passed || echo failed) in $$(( $$(date +%s) - start )) s" \
	  | tee -a $(LOCKSTEP_DIR)/report.txt; \
	exit $$status

# Case: the copy with the case patch on top, one port a clock edge late. Every run must
# show that port alone as the first difference, at the edge where the reference's value
# first changes, or match where it never changes.
lockstep-case-build: $(lockstep_sources)
	@test -f $(LOCKSTEP_CASE_PATCH) || { echo "lockstep case: no patch $(LOCKSTEP_CASE_PATCH)"; exit 1; }
	rm -rf $(LOCKSTEP_DIR)/case/src
	mkdir -p $(LOCKSTEP_DIR)/case
	cp -r $(LOCKSTEP_DUT) $(LOCKSTEP_DIR)/case/src
	patch -p1 -s -d $(LOCKSTEP_DIR)/case/src < $(LOCKSTEP_CASE_PATCH)
	$(call lockstep_build,$(LOCKSTEP_DIR)/case/src,$(LOCKSTEP_DIR)/case)

grade-lockstep-case: lockstep-ref-build lockstep-case-build
	@mkdir -p $(LOCKSTEP_DIR)/case/runs
	@$(lockstep_check) --dut-bin $(LOCKSTEP_DIR)/case/$(LOCKSTEP_BIN) --dut-name case --out $(LOCKSTEP_DIR)/case/runs \
	  --expect-late $(LOCKSTEP_CASE_PORT) | tee $(LOCKSTEP_DIR)/case/report.txt; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then \
	  echo "grade-lockstep-case: the check failed on the late $(LOCKSTEP_CASE_PORT), at its first changed edge, as it must"; \
	else \
	  echo "grade-lockstep-case: the check did not fail as it must on the late $(LOCKSTEP_CASE_PORT)"; \
	fi | tee -a $(LOCKSTEP_DIR)/case/report.txt; \
	exit $$status
