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
VIEWS_COMMON := flow/settings.tcl flow/libraries.tcl flow/corners.tcl flow/rc.tcl
VIEWS_FILES := $(addprefix $(VIEWS)/$(VIEWS_TOP),.gds .lef .v) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(VIEWS_TOP)_$(corner).lib $(VIEWS)/$(VIEWS_TOP)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(VIEWS_TOP).$(mode).sdc)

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
# clock-to-output and hid hold misses at the top.
$(VIEWS)/$(VIEWS_TOP)_%.lib $(VIEWS)/$(VIEWS_TOP)_%.spef: $(VIEWS_LAYOUT) $(VIEWS_COMMON) constraints/$(VIEWS_TOP).func.sdc flow/views.tcl
	$(call view_session,VIEW_CORNER=$*,flow/views.tcl,$*.log)

$(VIEWS)/$(VIEWS_TOP).%.sdc: $(VIEWS_LAYOUT) $(VIEWS_COMMON) constraints/$(VIEWS_TOP).%.sdc flow/views_sdc.tcl \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(VIEWS_TOP)_$(corner).spef)
	$(call view_session,VIEW_MODE=$*,flow/views_sdc.tcl,sdc_$*.log)

$(VIEWS)/manifest.txt: $(VIEWS_FILES) flow/views_manifest.py FORCE
	python3 flow/views_manifest.py --views $(VIEWS) --top $(VIEWS_TOP) --run $(RUN) --database $(VIEWS_DB) --out $@
	@cat $@

views: $(VIEWS)/manifest.txt

.PHONY: views
