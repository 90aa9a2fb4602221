# Command lines of synthesis, layout and equivalence; the Makefile calls these and names no tool.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis: $(call synthesize,top,folder,sdc,sources), then a run that counts cells by unit
synthesize = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	&& mkdir -p $(2)/units && SYNTH_UNITS=1 THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(2)/units $(3) $(4) > $(2)/units/synth.log 2>&1

# Layout stage: $(call layout,stage) runs flow/STAGE.tcl with its log in the logs folder
layout = $(LAYPNR) -no_splash -threads $(THREADS) -log $(LOGS)/$(1).log -exit flow/$(1).tcl > /dev/null

# Clock tree options of laypnr's own, added to the buffers that flow/cts.tcl names. Its
# builder is timing driven by default and clocked the SRAMs up to 41 ps ahead of their
# bank-side registers; -no_timing builds a balanced tree.
export CTS_ARGS := -no_timing

# A script on a layout stage: $(call layout_script,script,log)
layout_script = $(LAYPNR) -no_splash -threads $(THREADS) -log $(2) -exit $(1) > /dev/null

# Equivalence of a netlist with the RTL, scan held off and the scan outputs left out of both.
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down.
# $(call equivalence,folder,top,sources,netlist,synthesis stages,liberty files)
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
equivalence = folder=$$(realpath $(1)) \
	&& rm -rf $$folder/in && mkdir -p $$folder/in && cp -r $(5) $$folder/in/stages \
	&& $(GATESYN) ref --top $(2) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) --remove-port scan_out -o $$folder/in/ref.v --findings $$folder/findings.txt $(3) > $$folder/ref.log 2>&1 \
	&& FLOW_NETLIST=$(4) EQUIV_TOP=$(2) EQUIV_NETLIST=$$folder/in/net.v $(LAYPNR) -no_splash -exit tools/hooks/equiv_netlist.tcl > $$folder/netlist.log 2>&1 \
	&& tools/hooks/equiv_job.sh $(2) $$folder/findings.txt $(foreach lib,$(EQUIV_LIBERTY),$$(realpath $(lib))) > $$folder/job.yaml \
	&& cd $$folder && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -4 $$folder/eqcheck.log; exit $$status

# Routed repair for the ECO stage, with the layout tool's own command
export ECO_REPAIR := tools/hooks/eco_repair.tcl

# Layer pairs of the bus plan for the global route stage, with the layout tool's own command
export BUS_LAYERS := tools/hooks/bus_layers.tcl

# The checker's verdict in an equivalence folder: equivalent, different OUTPUTS, undecided or no verdict
equivalence_verdict = tools/hooks/equiv_verdict.sh $(1)
