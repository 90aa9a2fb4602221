# Global routing on M2 to M7, then repair on the routed estimates

source flow/settings.tcl
source flow/corners.tcl
read_db $results/8_cts.odb
source flow/rc.tcl
set ::scan_held 0
source flow/modes.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register file pin edges
# Their M4 pins end 24 nm short of the supply bars inside the macro, so a via dropped
# onto a pin from M5 over the macro breaks spacing, and the router did not close on
# hundreds of such faults. M5 is kept off the last 100 nm at each pin edge, which has
# the pins reached from the channel.
set m5 [[ord::get_db_tech] findLayer M5]
set edge_width [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] - $edge_width : [$box xMin]}]
    odb::dbObstruction_create $block $m5 $x [$box yMin] [expr {$x + $edge_width}] [$box yMax]
}

# Capacity
# Every layer keeps a fifth of its tracks for detailed routing. The platform's quarter
# left 39 gcell edges over by one track, each of them with free tracks.
set_global_routing_layer_adjustment $signal_layers 0.2

global_route -verbose -congestion_report_file $reports/9_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Moved and new cells are routed again between each repair and its legalization.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

# Chains of the small delay cells on long wires broke the slew limit at SS by up to
# 28 ps, so the limits are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $results/9_global_route.odb
write_def $results/9_global_route.def
