# Pin channels kept clear of buses that are not planned to cross them
# Sourced by flow/eco.tcl on the routed database, before its timing repair, when the
# settings name the buses in eco_channel_clear. A net of such a bus that the router took
# into the gap between the two banks of a pair, from a driver west of the bank field to
# loads in the spine, gets a buffer at the spine's west mouth that drives its loads in the
# spine. Each half of the net then lies on one side of the field's west edge, and both
# halves are routed again. The new buffers are kept out of the timing repair that follows.
# Nets of any other shape are listed and left as they are.

source flow/bank_field.tcl
source flow/bus_nets.tcl
set rows [bank_rows $block]
set dbu [$block getDbUnitsPerMicron]
lassign [spine_edges $rows] spine_south spine_north
lassign [lmap value $macro_halo { expr {round($value * $dbu)} }] halo_x halo_y
set field_west [tcl::mathfunc::min {*}[lmap row {north south} { lindex [dict get $rows $row] 0 1 }]]
set mouth_x [expr {$field_west - $halo_x}]

# Channels as {name xMin yMin xMax yMax}, in database units: the gap between the banks of
# each pair over the banks' height, widened by the 100 nm by which wires reach into pins
set channel_reach [expr {round(0.1 * $dbu)}]
set channels {}
foreach row {north south} {
    set column 0
    foreach pair [bank_pairs [dict get $rows $row]] {
        lassign $pair west east
        lappend channels [list "pair $column $row" [expr {[lindex $west 3] - $channel_reach}] [lindex $west 2] \
            [expr {[lindex $east 1] + $channel_reach}] [lindex $west 4]]
        incr column
    }
}

# Channels that a net's routed segments lie in, with the length in each
proc channel_lengths {net} {
    set inside {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $inside }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {![$shape isSegment]} continue
        foreach channel $::channels {
            lassign $channel name x0 y0 x1 y1
            if {[$shape xMin] < $x0 || [$shape xMax] > $x1} continue
            set dy [expr {min([$shape yMax], $y1) - max([$shape yMin], $y0)}]
            if {$dy > 0} { dict incr inside $name [expr {max([$shape xMax] - [$shape xMin], $dy)}] }
        }
    }
    return $inside
}

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [$box xCenter] [$box yCenter]
}

set channel_report [open $reports/11_channel_clear.rpt w]
proc channel_say {text} { puts $text; puts $::channel_report $text }

set touched {}
set new_buffers {}
set left {}
foreach {bus pair drivers} $bus_layer_plan {
    if {$bus ni $eco_channel_clear} continue
    foreach name [bus_nets $drivers] {
        set net [$block findNet $name]
        set inside [channel_lengths $net]
        if {![dict size $inside]} continue
        set where [join [dict keys $inside] ", "]
        set driver {}
        set spine_loads {}
        foreach iterm [$net getITerms] {
            lassign [pin_place $iterm] x y
            if {[$iterm isOutputSignal]} {
                set driver [list $iterm $x $y]
            } elseif {$x >= $mouth_x && $y > $spine_south + $halo_y && $y < $spine_north - $halo_y} {
                lappend spine_loads $iterm
            }
        }
        if {![llength $driver] || [lindex $driver 1] >= $mouth_x || ![llength $spine_loads]} {
            lappend left [$net getName]
            channel_say "channel clear: [$net getName] ($bus) in $where is not driven from west of the field into the spine; left as it is"
            continue
        }
        # The buffer stands just west of the mouth, at the height of its nearest load
        set load_y [tcl::mathfunc::min {*}[lmap iterm $spine_loads { lindex [pin_place $iterm] 1 }]]
        set x [expr {($mouth_x - $channel_buffer_offset * $dbu) / double($dbu)}]
        set y [expr {max($load_y, $spine_south + 2 * $halo_y) / double($dbu)}]
        set pins [lmap iterm $spine_loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        set buffer [insert_buffer -buffer_cell $channel_buffer_cell -load_pins $pins -location [list $x $y] \
            -buffer_name channel_clear -net_name channel_clear]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        lappend new_buffers $buffer_inst
        lappend touched $net
        foreach iterm [$buffer_inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend touched [$iterm getNet] }
        }
        channel_say [format "channel clear: %s (%s) in %s: %s at (%.2f %.2f) drives %d of its loads in the spine" \
            [$net getName] $bus $where [$buffer_inst getName] $x $y [llength $spine_loads]]
    }
}

if {[llength $new_buffers]} {
    # Only the new buffers move in legalization
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $new_buffers || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    global_route -start_incremental
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/11_channel_clear_drc.rpt -verbose 1

    foreach net $touched {
        set inside [channel_lengths $net]
        set where [expr {[dict size $inside] ? "still in [join [dict keys $inside] {, }]" : "in no channel"}]
        channel_say "channel clear: [$net getName] routed again, $where"
    }
    foreach inst $new_buffers { set_dont_touch [get_cells [$inst getName]] }
}
channel_say "channel clear: [llength $new_buffers] buffers, [llength $left] nets left as they are"
close $channel_report
