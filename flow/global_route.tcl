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

# Tie cells beside the bank rows
# Placement repair gives every tied SRAM pin a tie cell of its own on the nearest free
# site. Beside the westernmost pairs that is west of the field, not in the spine, and
# their 128 write mask ties then crossed the west bank on M6, its only free horizontal
# layer, where global routing stayed over. Such ties are fenced in the spine below the
# mouth of their bank's channel, where every other pair's ties lie. Legalization pulls
# tie cells back towards their pins and repair rebuilds them, so they are fenced and
# marked not to be touched, not just moved.
source flow/bank_field.tcl
set rows [bank_rows $block]
lassign [spine_edges $rows] spine_south spine_north
set bank_channel {}
foreach row {north south} {
    foreach pair [bank_pairs [dict get $rows $row]] {
        set channel_x [lindex $pair 0 3]
        foreach bank $pair { dict set bank_channel [[lindex $bank 0] getName] $channel_x }
    }
}
lassign $macro_halo halo_x halo_y
set mouth_north [expr {$spine_north - round(($halo_y + $channel_mouth_depth) * $dbu)}]
set mouth_south [expr {$spine_south + round(($halo_y + $channel_mouth_depth) * $dbu)}]
set stray {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
    lassign [$inst getLocation] x y
    if {$y > $spine_south && $y < $spine_north} continue
    set banks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[dict exists $bank_channel [[$load getInst] getName]]} { lappend banks [[$load getInst] getName] }
        }
    }
    if {[llength $banks] != 1} continue
    dict lappend stray [list [dict get $bank_channel [lindex $banks 0]] [expr {$y > $spine_north}]] $inst
}
set row_dbu [expr {round($row_height * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
foreach key [dict keys $stray] {
    lassign $key channel_x north
    set ties [dict get $stray $key]
    set x0 [expr {$channel_x - round($halo_x * $dbu)}]
    set x1 [expr {$channel_x + round(($pin_channel + $halo_x) * $dbu)}]
    set area 0
    foreach inst $ties { incr area [expr {[[$inst getMaster] getWidth] * $row_dbu}] }
    set height [expr {int(ceil(2.0 * $area / ($x1 - $x0) / $row_dbu)) * $row_dbu}]
    if {$north} {
        set y1 [expr {$core_bottom + ($mouth_north - $core_bottom) / $row_dbu * $row_dbu}]
        set y0 [expr {$y1 - $height}]
    } else {
        set y0 [expr {$core_bottom + ($mouth_south - $core_bottom + $row_dbu - 1) / $row_dbu * $row_dbu}]
        set y1 [expr {$y0 + $height}]
    }
    set name "mouth_ties_[expr {$channel_x / $dbu}]_[expr {$north ? "north" : "south"}]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $ties {
        $group addInst $inst
        $region addInst $inst
        $inst setLocation [expr {($x0 + $x1) / 2}] $y0
        $inst setDoNotTouch 1
    }
    puts [format "tie cells: %d fenced in (%.2f %.2f)-(%.2f %.2f)" [llength $ties] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
if {[dict size $stray]} { detailed_placement }

# Capacity
# Every layer keeps a fifth of its tracks for detailed routing. The platform's quarter
# left 39 gcell edges over by one track, each of them with free tracks.
set_global_routing_layer_adjustment $signal_layers 0.2

source flow/bus_layers.tcl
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
