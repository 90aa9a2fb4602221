# Hand-off views: abstract, netlist, and a timing model and parasitics for each corner,
# each corner in a session of its own
VIEWS := $(BUILD)/views
$(VIEWS)/$(TOP)_%.lib: $(FINAL)/$(TOP).odb $(FUNC_SDC) $(LAYOUT_COMMON) flow/corners.tcl flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(call layout_script,flow/views.tcl,$(LOGS)/views_$*.log)
views: $(foreach corner,slow typical fast,$(VIEWS)/$(TOP)_$(corner).lib)

