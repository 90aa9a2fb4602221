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
GRADE_BUILD := $(GRADE_DIR)/flow

# Patched copy
# An empty grade patch leaves release 1.2's RTL as it is. The copy's stamp is kept in the
# grade's folder, so that trial folders (GRADE_DIR, GRADE_PATCH) each keep their own.
$(eval $(call stage_inputs,grade_source,$(ECO_PATCH) $(wildcard $(GRADE_PATCH)) $(ECO_COPIED_FILES) eco/design_json.py,$(GRADE_DIR)/stamps))
$(GRADE_DESIGN): $(GRADE_DIR)/stamps/grade_source.md5
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_COPIED) $(GRADE_SRC)/
	patch -p1 -s -d $(GRADE_SRC) < $(ECO_PATCH)
	if [ -s $(GRADE_PATCH) ]; then patch -p1 -s -d $(GRADE_SRC) < $(GRADE_PATCH); fi
	python3 eco/design_json.py --design $(GRADE_SRC)/design.json --source $(GRADE_SRC) \
		--clock clk_core=$(GRADE_PERIOD_NS) --out $@

# The grade's flow: the released stages with the grade's folder, design file, constraints
# and settings. grade-TARGET makes TARGET of the released Makefile there (grade-place,
# grade-route, grade-gds and so on).
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) \
	FUNC_SDC=$(GRADE_FUNC_SDC) FLOW_GRADE=$(GRADE_SETTINGS)

.PHONY: grade-source grade-bench
grade-source: $(GRADE_DESIGN)

grade-%: $(GRADE_DESIGN) FORCE
	$(GRADE_MAKE) $*

# The locked testbench on the grade's RTL at the grade's period, with the late-synchronizer build
grade-bench: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory -C $(GRADE_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(GRADE_DIR))/bench \
		BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) FLOW_HOME=$(FLOW_HOME)
