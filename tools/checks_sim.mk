# Simulator command lines of the gate-level checks in checks/checks.mk

POPPY ?= poppy
CHECK_THREADS ?= 3

# Kit cell models, read in place. dff.v repeats the sequential file's flops for
# another simulator and is left out.
CHECK_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_MODELS := $(wildcard $(CHECK_CELL_DIR)/asap7sc7p5t_*.v) $(CHECK_CELL_DIR)/empty.v

# Four-state run of a testbench on a netlist, zero delay, from all-X state. Exits 1 on $error.
# $(call netlist_sim,top,folder,sources)
netlist_sim = $(POPPY) sim --top $(1) -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	-I $(2) $(CHECK_CELL_MODELS) $(3) > $(2)/sim.log 2>&1
