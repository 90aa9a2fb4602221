# Clock trees for clk_core and clk_ahb, then setup and hold repair at both corners

source flow/settings.tcl
source flow/corners.tcl
read_db $results/7_detail_place.odb
set ::scan_held 0
read_sdc $func_sdc
source flow/rc.tcl
set_dont_use $dont_use

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, and
# M5 (19 ohm/um) is nearer what it gets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree
# Every clock buffer is SLVT, which takes about 16% off each stage at SS, and the list
# reaches BUFx24, which took one level out. Sink clusters span at most 20 um, so that
# the fenced stations' thin bands get leaves of their own: with the builder's own
# clusters the routed setup at SS was 15 ps worse. No clock net gets a wider rule. The
# SRAM clock pins stay behind their own gates on the register tree, balanced with the
# bank-side flops.
set clock_buffers [lmap size {4 6f 8 12 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
set cts_args [list -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers -apply_ndr none \
    -sink_clustering_max_diameter 20]
if {[info exists ::env(CTS_ARGS)]} { lappend cts_args {*}$::env(CTS_ARGS) }
clock_tree_synthesis {*}$cts_args
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/8_clock_latency_tree.rpt

# Port budgets
# The SDC counts port delays from the registers' mean arrival once the tree stands.
source flow/modes.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup
repair_timing -setup -setup_margin $setup_margin

# Hold
# With the HB delay cells, hold repair took 2,842 cells where BUFx2 took 5,031.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $results/8_cts.odb
