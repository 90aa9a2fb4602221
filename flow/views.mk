# Hand-off views of the routed block, in one folder, and their check

# The Makefile names its top and final folder after this file is read, and rule lines
# are expanded as they are read, so the views take their names from here.
VIEWS_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
VIEWS_FINAL ?= $(BUILD)/final
VIEWS_DB ?= $(VIEWS_FINAL)/$(VIEWS_TOP).odb
VIEWS_DEF ?= $(VIEWS_FINAL)/$(VIEWS_TOP).def
VIEWS_GDS ?= $(VIEWS_FINAL)/$(VIEWS_TOP).gds
VIEWS ?= $(BUILD)/views
VIEWS_LOGS ?= $(LOGS)
RUN ?= $(shell git rev-parse --short HEAD)

# What make builds ahead of the views. Set it empty to write the views of a final
# database copied into $(BUILD)/final, so that make leaves that folder's layout alone;
# the views are then rewritten only when their scripts change, or with -B.
VIEWS_LAYOUT ?= $(VIEWS_DB) $(VIEWS_GDS)

VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_COMMON := flow/settings.tcl flow/libraries.tcl flow/corners.tcl flow/rc.tcl flow/views_constraints.tcl
VIEWS_SHIFT_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(VIEWS_TOP)_shift_$(corner).lib)
VIEWS_FILES := $(addprefix $(VIEWS)/$(VIEWS_TOP),.gds .lef .v) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(VIEWS_TOP)_$(corner).lib $(VIEWS)/$(VIEWS_TOP)_$(corner).spef) \
	$(VIEWS_SHIFT_MODELS) $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(VIEWS_TOP).$(mode).sdc)

# A session on the final database: $(call view_session,settings,script,log)
view_session = @mkdir -p $(VIEWS) $(VIEWS_LOGS); \
	$(1) VIEW_DB=$(VIEWS_DB) VIEW_OUT=$(VIEWS) VIEW_THREADS=$(THREADS) $(call layout_script,$(2),$(VIEWS_LOGS)/views_$(3)) \
	|| { echo "views: $(2) failed, see $(VIEWS_LOGS)/views_$(3)"; exit 1; }

$(VIEWS)/$(VIEWS_TOP).gds: $(VIEWS_LAYOUT)
	@mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $@

$(VIEWS)/$(VIEWS_TOP).lef $(VIEWS)/$(VIEWS_TOP).v &: $(VIEWS_LAYOUT) $(VIEWS_COMMON) flow/views_abstract.tcl
	$(call view_session,,flow/views_abstract.tcl,abstract.log)

# One corner a session: with several loaded, the fast model took the slow corner's
# clock-to-output and hid hold misses at the top. The session leaves the model as
# written and a table of slacks with and without the adders' carry-to-sum arcs in the
# logs, and the model in the views is the written one with its setup raised by that.
# $(call write_model,mode,corner,stem of the session's files)
define write_model
$(call view_session,VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_WORK=$(VIEWS_LOGS),flow/views.tcl,$(3).log)
python3 flow/views_adder_arcs.py --model $(VIEWS_LOGS)/views_$(3)_model.lib --table $(VIEWS_LOGS)/views_$(3)_adder_arcs.txt \
	--out $(VIEWS)/$(VIEWS_TOP)_$(3).lib
endef

$(VIEWS)/$(VIEWS_TOP)_%.lib $(VIEWS)/$(VIEWS_TOP)_%.spef: $(VIEWS_LAYOUT) $(VIEWS_COMMON) $(FUNC_SDC) \
		flow/views.tcl flow/views_adder_arcs.py
	$(call write_model,func,$*,$*)

# Shift models on the functional session's SPEF. A static pattern, so that the
# functional rule above never takes shift_slow for a corner.
$(VIEWS_SHIFT_MODELS): $(VIEWS)/$(VIEWS_TOP)_shift_%.lib: $(VIEWS)/$(VIEWS_TOP)_%.spef $(VIEWS_LAYOUT) $(VIEWS_COMMON) \
		$(SHIFT_SDC) flow/views.tcl flow/views_adder_arcs.py
	$(call write_model,shift,$*,shift_$*)

$(VIEWS)/$(VIEWS_TOP).%.sdc: $(VIEWS_LAYOUT) $(VIEWS_COMMON) $(FUNC_SDC) $(SHIFT_SDC) flow/views_sdc.tcl \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(VIEWS_TOP)_$(corner).spef)
	$(call view_session,VIEW_MODE=$*,flow/views_sdc.tcl,sdc_$*.log)

$(VIEWS)/manifest.txt: $(VIEWS_FILES) flow/views_manifest.py FORCE
	python3 flow/views_manifest.py --views $(VIEWS) --top $(VIEWS_TOP) --run $(RUN) --database $(VIEWS_DB) --out $@
	@cat $@

views: $(VIEWS)/manifest.txt

# Views check
# Flat timing and the tiny top at SS, TT and FF in both modes, the netlist with each
# SPEF, then the geometry and the verdict in checks/views.py. Every session runs, and the
# judge fails on any table that a session left unfinished.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_CHECK_THREADS ?= 4
VIEWS_TIMED := slow typical fast
VIEWS_SHIFT_TIMED := slow typical fast
VIEWS_OPTIMISM ?= 2
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call check_session,part,mode,corner,views folder,check folder)
check_session = CHECK_PART=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_DB=$(VIEWS_DB) CHECK_VIEWS=$(4) CHECK_OUT=$(5) \
	CHECK_THREADS=$(VIEWS_CHECK_THREADS) $(call layout_script,checks/views.tcl,$(5)/$(1)_$(if $(filter shift,$(2)),shift_)$(3).log)

# $(call views_check,views folder,check folder)
views_check = rm -rf $(2); mkdir -p $(2); \
	for corner in $(VIEWS_TIMED); do \
		$(call check_session,flat,func,$$corner,$(1),$(2)) && $(call check_session,model,func,$$corner,$(1),$(2)); \
	done; \
	for corner in $(VIEWS_SHIFT_TIMED); do \
		$(call check_session,flat,shift,$$corner,$(1),$(2)) && $(call check_session,model,shift,$$corner,$(1),$(2)); \
	done; \
	for corner in $(VIEWS_CORNERS); do $(call check_session,load,func,$$corner,$(1),$(2)); done; \
	$(VIEWS_PYTHON) checks/views.py --views $(1) --top $(VIEWS_TOP) --def $(VIEWS_DEF) --tables $(2) \
		--timed '$(VIEWS_TIMED)' --shift-timed '$(VIEWS_SHIFT_TIMED)' --loaded '$(VIEWS_CORNERS)' \
		--optimism $(VIEWS_OPTIMISM) | tee $(2)/views.log; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: views views-check views-check-case

views-check: $(VIEWS_FILES)
	@$(call views_check,$(VIEWS),$(VIEWS_CHECK_DIR))

# Failing cases
# Each broken views folder must fail the check on its own fault, with every other miss
# as in the check of the unbroken views: a west page pin moved one M4 track off the
# edge, and the SS model's setup of cluster_ready cut by 10 ps, which the model would
# then read as slack that the block does not have. The same cut on page_data[20], whose
# setup the flow raised for the adders' carry-to-sum arcs, must fail as well, and so must
# a cut on scan_in[15] in the SS shift model, which only the shift comparison times. The
# cut on rst_core_n's setup against clk_core in that model leaves the port's worst slack
# alone (its paths to the outputs are worse), so it must fail on the reset's timing into
# the block.
VIEWS_CASE_DIR ?= $(VIEWS_CHECK_DIR)_cases

# $(call views_case,name,fault,view,pin,step,expected miss[,more options of the break])
views_case = test -f $(VIEWS_CHECK_DIR)/views.log || { echo "$(1): no $(VIEWS_CHECK_DIR)/views.log, run make views-check first"; exit 1; }; \
	folder=$(VIEWS_CASE_DIR)/$(1); rm -rf $$folder; \
	python3 tests/cases/views_break.py $(2) --views $(VIEWS) --file $(3) --pin '$(4)' --step $(5) $(7) --out $$folder/views || exit 1; \
	( $(call views_check,$$folder/views,$$folder/check) ) > /dev/null && checked=pass || checked=fail; \
	grep '^MISS' $(VIEWS_CHECK_DIR)/views.log | sort > $$folder/base.txt; \
	grep '^MISS' $$folder/check/views.log | sort > $$folder/case.txt; \
	added=$$(comm -13 $$folder/base.txt $$folder/case.txt); \
	lost=$$(comm -23 $$folder/base.txt $$folder/case.txt); \
	echo "$$added"; \
	if [ $$checked = fail ] && [ -z "$$lost" ] && [ "$$(grep -c . <<< "$$added")" -eq 1 ] && grep -qF -- '$(6)' <<< "$$added"; then \
		echo "views-check-case $(1): failed on its fault as it must"; \
	else \
		echo "views-check-case $(1): the check did not fail on its fault alone"; exit 1; \
	fi

views-check-case: $(VIEWS_FILES)
	@status=0; \
	( $(call views_case,pin_moved,pin-moved,$(VIEWS_TOP).lef,page_data[17],0.048,MISS LEF: pin page_data[17] shapes differ) ) || status=1; \
	( $(call views_case,arc_changed,arc-changed,$(VIEWS_TOP)_slow.lib,cluster_ready,-10,MISS timing slow: cluster_ready setup slack) ) || status=1; \
	( $(call views_case,carry_arc_changed,arc-changed,$(VIEWS_TOP)_slow.lib,page_data[20],-10,MISS timing slow: page_data[20] setup slack) ) || status=1; \
	( $(call views_case,shift_arc_changed,arc-changed,$(VIEWS_TOP)_shift_slow.lib,scan_in[15],-10,MISS timing shift slow: scan_in[15] setup slack) ) || status=1; \
	( $(call views_case,reset_arc_changed,arc-changed,$(VIEWS_TOP)_shift_slow.lib,rst_core_n,-10,MISS timing shift slow: rst_core_n to registers setup slack,--related clk_core) ) || status=1; \
	exit $$status
