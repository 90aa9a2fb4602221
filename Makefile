# Honeyeater-GPD build

SHELL := /bin/bash
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
OPENROAD ?= openroad
DESIGN ?= design.json
BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
export FLOW_RESULTS := $(RESULTS)
export FLOW_REPORTS := $(REPORTS)
export FLOW_GRADE ?=
# Every layout places its pins from the released block's pin file, so pins and LEF never move
export FLOW_PINS ?= flow/pins.txt
FLOW_RELEASE ?=
FUNC_SDC := constraints/honeyeater_gpd.func.sdc
SHIFT_SDC := constraints/honeyeater_gpd.shift.sdc

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk
-include checks/signoff.mk
-include checks/bus_plan.mk
-include checks/clock_tree.mk
-include flow/views.mk
.DEFAULT_GOAL := place

design_field = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN)")); v = d$(1); print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)
TOP := $(call design_field,["top"])
RTL := $(call design_field,["files"])
LAYOUT_COMMON := flow/settings.tcl flow/libraries.tcl flow/rc.tcl $(FLOW_GRADE) $(FLOW_PINS)
ROUTE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/modes.tcl $(SHIFT_SDC)
FINAL := $(BUILD)/final
NETLIST := $(SYNTH_DIR)/$(TOP).v

# Content stamps
# A stage's stamp holds the sums of its inputs and is rewritten only when they change,
# so a stage runs again when an input's content changes, not its date. The stamp goes to
# the stamps folder, or to the folder given third.
define stage_inputs
$(or $(3),$(STAMPS))/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_inputs,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl))
$(eval $(call stage_inputs,floorplan,$(NETLIST) $(FUNC_SDC) $(LAYOUT_COMMON) flow/floorplan.tcl))
$(eval $(call stage_inputs,scan_swap,$(RESULTS)/1_floorplan.odb $(LAYOUT_COMMON) flow/scan_swap.tcl))
$(eval $(call stage_inputs,power_grid,$(RESULTS)/2_scan_swap.odb $(LAYOUT_COMMON) flow/power_grid.tcl))
$(eval $(call stage_inputs,global_place,$(RESULTS)/3_power_grid.odb $(FUNC_SDC) $(LAYOUT_COMMON) flow/global_place.tcl flow/bus_plan.tcl flow/bank_field.tcl))
$(eval $(call stage_inputs,scan_stitch,$(RESULTS)/4_global_place.odb $(LAYOUT_COMMON) flow/scan_stitch.tcl flow/geometry.tcl))
$(eval $(call stage_inputs,repair,$(RESULTS)/5_scan_stitch.odb $(FUNC_SDC) $(LAYOUT_COMMON) flow/repair.tcl))
$(eval $(call stage_inputs,detail_place,$(RESULTS)/6_repair.odb $(FUNC_SDC) $(LAYOUT_COMMON) flow/detail_place.tcl))
$(eval $(call stage_inputs,cts,$(RESULTS)/7_detail_place.odb $(FUNC_SDC) $(ROUTE_COMMON) flow/cts.tcl flow/geometry.tcl tools/tools.mk))
$(eval $(call stage_inputs,global_route,$(RESULTS)/8_cts.odb $(FUNC_SDC) $(ROUTE_COMMON) flow/global_route.tcl flow/bank_field.tcl flow/bus_layers.tcl flow/bus_nets.tcl $(BUS_LAYERS)))
$(eval $(call stage_inputs,detail_route,$(RESULTS)/9_global_route.odb $(FUNC_SDC) $(ROUTE_COMMON) flow/detail_route.tcl))
$(eval $(call stage_inputs,clock_skew,$(RESULTS)/10_detail_route.odb $(FUNC_SDC) $(LAYOUT_COMMON) flow/corners.tcl flow/clock_skew.tcl flow/clock_branches.tcl))
$(eval $(call stage_inputs,eco,$(RESULTS)/10_1_clock_skew.odb $(FUNC_SDC) $(ROUTE_COMMON) flow/eco.tcl flow/channel_clear.tcl flow/bus_nets.tcl $(ECO_REPAIR)))
$(eval $(call stage_inputs,final,$(RESULTS)/11_eco.odb $(LAYOUT_COMMON) flow/final.tcl))

# Stages
# Each stage records its wall time in the runtimes file.
timed = start=$$(date +%s); $(1); status=$$?; echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtimes.txt; exit $$status

$(NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	$(call timed,$(call synthesize,$(TOP),$(SYNTH_DIR),$(FUNC_SDC),$(RTL)),synth)

$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(call timed,FLOW_NETLIST=$(NETLIST) $(call layout,floorplan),floorplan)

$(RESULTS)/2_scan_swap.odb: $(STAMPS)/scan_swap.md5
	$(call timed,$(call layout,scan_swap),scan_swap)

$(RESULTS)/3_power_grid.odb: $(STAMPS)/power_grid.md5
	$(call timed,$(call layout,power_grid),power_grid)

$(RESULTS)/4_global_place.odb: $(STAMPS)/global_place.md5
	$(call timed,$(call layout,global_place),global_place)

$(RESULTS)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.md5
	$(call timed,$(call layout,scan_stitch),scan_stitch)

$(RESULTS)/6_repair.odb: $(STAMPS)/repair.md5
	$(call timed,$(call layout,repair),repair)

$(RESULTS)/7_detail_place.odb: $(STAMPS)/detail_place.md5
	$(call timed,$(call layout,detail_place),detail_place)

$(RESULTS)/8_cts.odb: $(STAMPS)/cts.md5
	$(call timed,$(call layout,cts),cts)

$(RESULTS)/9_global_route.odb: $(STAMPS)/global_route.md5
	$(call timed,$(call layout,global_route),global_route)

$(RESULTS)/10_detail_route.odb: $(STAMPS)/detail_route.md5
	$(call timed,$(call layout,detail_route),detail_route)

$(RESULTS)/10_1_clock_skew.odb: $(STAMPS)/clock_skew.md5
	$(call timed,$(call layout,clock_skew),clock_skew)

$(RESULTS)/11_eco.odb: $(STAMPS)/eco.md5
	$(call timed,$(call layout,eco),eco)

$(FINAL)/$(TOP).odb $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v &: $(STAMPS)/final.md5
	$(call timed,$(call layout,final),final)

# GDS from the final DEF and the kit's cell layouts; the kit has none for the SRAMs.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call merge_gds,def,gds,log)
merge_gds = python3 flow/merge_gds.py --def $(1) --tech $(PLATFORM)/KLayout/asap7.lyt --top $(TOP) --out $(2) \
	$(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) --allow-empty '^fake' > $(3) 2>&1
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/merge_gds.py
	$(call timed,$(call merge_gds,$<,$@,$(LOGS)/gds.log),gds)

# Timing of a stage in one mode at one corner: $(call stage_report,database,parasitics,mode,corner,report)
stage_report = FLOW_DB=$(1) FLOW_PARASITICS=$(2) FLOW_MODE=$(3) FLOW_CORNER=$(4) FLOW_REPORT=$(5) \
	$(call layout_script,flow/report_stage.tcl,$(LOGS)/$(notdir $(basename $(5))).log)
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
$(REPORTS)/8_timing_%.rpt: $(RESULTS)/8_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) flow/report_stage.tcl
	$(call stage_report,$<,placement,$(call mode_of,$*),$(call corner_of,$*),$@)
$(REPORTS)/11_timing_%.rpt: $(FINAL)/$(TOP).odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) flow/report_stage.tcl
	$(call stage_report,$<,extract,$(call mode_of,$*),$(call corner_of,$*),$@)

CTS_REPORTS := $(foreach corner,slow fast,$(REPORTS)/8_timing_func_$(corner).rpt)
ROUTE_REPORTS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(REPORTS)/11_timing_$(mode)_$(corner).rpt))

$(REPORTS)/7_timing_func.rpt $(REPORTS)/7_timing_shift.rpt: $(RESULTS)/7_detail_place.odb $(SHIFT_SDC) flow/report.tcl
	FLOW_MODE=func $(call layout_script,flow/report.tcl,$(LOGS)/report_func.log)
	FLOW_MODE=shift $(call layout_script,flow/report.tcl,$(LOGS)/report_shift.log)

# The released block's pin shapes, written again from release 1.2's routed DEF; since that
# layout places its pins from the same file, the file comes back unchanged.
pins: build/eco/flow/final/$(TOP).def flow/pin_file.py
	python3 flow/pin_file.py --def $< --out flow/pins.txt

# Sign-off's supply feed points, from the grid stage; the result is committed.
power-sources: $(RESULTS)/3_power_grid.odb flow/power_sources.py
	python3 flow/power_sources.py --grid-def $(RESULTS)/3_power_grid.def --out signoff/$(TOP).power.toml

$(REPORTS)/7_congestion.rpt: $(RESULTS)/7_detail_place.odb flow/congestion.tcl
	$(call timed,$(call layout,congestion),congestion)

# CI checks
# Unconstrained endpoints and open timing fail in the script; names in the constraints
# that match nothing show in its log as warnings.
UNMATCHED := STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0138|STA-0471|not found
$(REPORTS)/5_ci_checks.txt: $(RESULTS)/5_scan_stitch.odb $(FUNC_SDC) $(SHIFT_SDC) flow/ci_checks.tcl
	FLOW_MODE=func $(call layout_script,flow/ci_checks.tcl,$(LOGS)/ci_checks_func.log)
	FLOW_MODE=shift $(call layout_script,flow/ci_checks.tcl,$(LOGS)/ci_checks_shift.log)
	@if grep -E '$(UNMATCHED)' $(LOGS)/ci_checks_func.log $(LOGS)/ci_checks_shift.log; then \
		echo "constraints name objects that do not exist"; exit 1; fi
	@echo "CI flow checks passed" > $@

# Pictures
$(REPORTS)/%.png: $(RESULTS)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$*.def PICTURE_PNG=$@ $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1
$(REPORTS)/11_final.png: $(FINAL)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
# The south pin channel of the second bank pair and the spine above it
$(REPORTS)/11_final_channel.png: $(FINAL)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_AREA="155 20 185 50" PICTURE_PNG=$@ $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/picture_channel.log 2>&1
$(REPORTS)/9_congestion.png: $(RESULTS)/9_global_route.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/9_global_route.def PICTURE_HEATMAP=RUDY PICTURE_PNG=$@ $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/picture_congestion.log 2>&1

.PHONY: pins synth floorplan place cts route gds signoff views power-sources ci-flow equiv early picture congestion check check-case \
	check-legal check-keepout-case check-keepout-case-final report clean ci FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(RESULTS)/3_power_grid.odb
place: $(RESULTS)/7_detail_place.odb $(REPORTS)/7_timing_func.rpt $(REPORTS)/7_floorplan_check.txt
report: $(REPORTS)/7_timing_func.rpt
cts: $(RESULTS)/8_cts.odb $(CTS_REPORTS)
route: $(FINAL)/$(TOP).odb $(CTS_REPORTS) $(ROUTE_REPORTS) $(REPORTS)/9_congestion.png $(REPORTS)/11_final.png $(REPORTS)/11_final_channel.png
gds: $(FINAL)/$(TOP).gds
congestion: $(REPORTS)/7_congestion.rpt
ci-flow: $(REPORTS)/5_ci_checks.txt
picture: $(REPORTS)/4_global_place.png $(REPORTS)/5_scan_stitch.png $(REPORTS)/7_detail_place.png

# Floorplan targets on the grid stage, where utilization is as after the scan swap, and
# the chains on the stitched stage
floorplan_check = (CHECK_STAGE=$(1) CHECK_DEF=$(2) $(OPENROAD) -no_splash -exit checks/floorplan.tcl > $(3) 2>&1; \
	status=$$?; grep -E 'MISS|utilization|chains|CHECK' $(3); grep -q '^FLOORPLAN CHECK PASSED' $(3) || status=1; exit $$status)
check: $(RESULTS)/5_scan_stitch.odb
	@status=0; \
	$(call floorplan_check,floorplan,$(RESULTS)/3_power_grid.def,$(REPORTS)/3_floorplan_check.txt) || status=1; \
	$(call floorplan_check,placed,$(RESULTS)/5_scan_stitch.def,$(REPORTS)/5_floorplan_check.txt) || status=1; \
	exit $$status

# The check must fail on this floorplan, whose macros and pins are misplaced.
check-case:
	@mkdir -p $(BUILD)
	CHECK_STAGE=placed CHECK_DEF=tests/cases/floorplan_misplaced.def $(OPENROAD) -no_splash -exit checks/floorplan.tcl > $(BUILD)/check_case.txt 2>&1; \
		status=$$?; grep -E 'MISS|CHECK' $(BUILD)/check_case.txt; test $$status -ne 0

# Legal stage: no cell in a macro keep-out, on the placed and the final layout
# The check writes a log, which becomes the report only when the check passes, so a
# failed check leaves no report and runs again.
$(REPORTS)/7_floorplan_check.txt: $(RESULTS)/7_detail_place.odb checks/floorplan.tcl
	@mkdir -p $(@D)
	$(call floorplan_check,legal,$(RESULTS)/7_detail_place.def,$(basename $@).log) && mv $(basename $@).log $@
$(REPORTS)/11_floorplan_check.txt: $(FINAL)/$(TOP).def checks/floorplan.tcl
	@mkdir -p $(@D)
	$(call floorplan_check,legal,$<,$(basename $@).log) && mv $(basename $@).log $@
check-legal: $(REPORTS)/7_floorplan_check.txt $(REPORTS)/11_floorplan_check.txt

# Failing case of the legal stage: $(call keepout_case,DEF,folder,target)
# One standard cell of the layout is moved against the pin edge of a bank, into its halo,
# and the check must fail on that cell alone. The case DEF is as large as the layout, so
# it is kept only when the case does not fail as it must.
KEEPOUT_CASE_BANK ?= vertex_bank[0]
keepout_case = rm -rf $(2) && mkdir -p $(2) && \
	python3 tests/cases/keepout_intruder.py --def $(1) $(addprefix --lef ,$(GDS_LEFS)) --bank '$(KEEPOUT_CASE_BANK)' \
		--out $(2)/intruder.def --moved $(2)/moved.txt || { echo "$(3): no case made from $(1)"; exit 1; }; \
	read -r cell bank < $(2)/moved.txt; \
	$(call floorplan_check,legal,$(2)/intruder.def,$(2)/floorplan_check.txt) && checked=pass || checked=fail; \
	if [ $$checked = fail ] && [ "$$(grep -c '^MISS' $(2)/floorplan_check.txt)" -eq 1 ] \
		&& grep -qxF "MISS cell $$cell lies in the keep-out of $$bank" $(2)/floorplan_check.txt; then \
		echo "$(3): failed on $$cell as it must"; rm $(2)/intruder.def; \
	else \
		echo "$(3): the legal stage did not fail on $$cell alone, see $(2)"; exit 1; \
	fi
check-keepout-case: $(RESULTS)/7_detail_place.odb
	@$(call keepout_case,$(RESULTS)/7_detail_place.def,$(BUILD)/keepout_case/placed,$@)
check-keepout-case-final: $(FINAL)/$(TOP).def
	@$(call keepout_case,$<,$(BUILD)/keepout_case/final,$@)

equiv: $(REPORTS)/5_ci_checks.txt
	@mkdir -p $(BUILD)/equiv
	$(call equivalence,$(BUILD)/equiv,$(TOP),$(RTL),$(RESULTS)/5_scan_stitch.v,$(SYNTH_DIR)/hints)

# Sign-off's early checks on the placed DEF
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
early: $(RESULTS)/7_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/7_detail_place.def

# Continuous integration, the README's test command: sign-off's source checks, coverage and mutants, the flow
# through placement with its own checks, equivalence, and sign-off's early checks; then release 1.2's
# testbench on its patched RTL, and its new runs on release 1.1's RTL, where they must fail; then the
# same for the 1,200 MHz grade (grade/grade.mk)
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) ci-flow equiv check check-case place check-keepout-case early
	$(MAKE) eco-bench eco-bench-base-fails eco-bench-cases
	$(MAKE) grade-ci

# Sign-off: the layout to GDS, the installed sign-off, then the project's own checks on
# the final layout and their failing cases, and the hand-off views with their check.
# Release 1.2 follows with its own layout and sign-off (eco/eco.mk), and then release 1.3,
# the 1,200 MHz grade (grade/grade.mk), each built again in its own folder.
# Every step runs, and any miss fails the target.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
signoff: gds
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory check-legal || status=1; \
	$(MAKE) --no-print-directory check-keepout-case-final || status=1; \
	for target in scan-shift xprop scan-shift-case xprop-case; do \
		$(MAKE) --no-print-directory $$target CHECK_NETLIST=$(FINAL)/$(TOP).v || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-checks-cases || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory views-check-case || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Releases 1.2 and 1.3, the 1,200 MHz grade, each built again in its own folder by a
# sub-make of this Makefile. Such a sub-make names its release (FLOW_RELEASE) or grade
# (FLOW_GRADE) and reads neither release's rules, because their views targets would
# otherwise call it back.
ifeq ($(FLOW_RELEASE)$(FLOW_GRADE),)
-include eco/eco.mk
-include eco/checks.mk
-include eco/bench.mk
-include grade/grade.mk
-include checks/lockstep/lockstep.mk
endif
