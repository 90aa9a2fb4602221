# Clock skew ECO on the routed database: threshold-voltage swaps of clock cells
#
# The tree builder balances the core clock on its own wire estimates (19 ps of spread on
# this block). Routed and extracted, the spread at SS grows past the plan's limit, mostly
# at a few dozen fine clock gates: synthesis and repair leave them in all three flavours,
# so an LVT gate in the crowded spine arrives late and an SLVT gate with a short net in
# the extraction unit early. A cell's flavours share its layout and pins, differing only
# in the threshold implant, so a swap changes no placement and no wire.
#
# At SS with extracted parasitics, as the clock tree check measures, the stage takes the
# latest register and the earliest in turn, and walks up from its clock pin to the root.
# The first cell on the way that has a faster (for the latest) or slower (for the
# earliest) flavour, and at most clock_swap_flops registers behind it, is swapped. A
# swap stays only if the spread grows by no more than a tolerance, no SRAM clock pin
# moves past its aim, and the cell's own registers moved the right way. SRAM clock pins
# far from their branch's flops are then handled alike. It stops at the aim or when
# neither end can move.

source flow/settings.tcl
set corners {slow}
source flow/corners.tcl
read_db $results/10_detail_route.odb
source flow/rc.tcl
source flow/clock_branches.tcl
set report_file $reports/10_1_clock_skew.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_1_clock_skew.spef
read_spef $results/10_1_clock_skew.spef
set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# The core tree, from its port through buffers, inverters and clock gates
set parent [dict create]
set flops {}
set srams {}
set leaf [dict create]
set front [list [list [get_nets -of_objects [get_ports clk_core]] ""]]
while {[llength $front]} {
    set front [lassign $front step]
    lassign $step net up
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        set macro [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
        if {!$macro && ([get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            dict set parent $name $up
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $out]
                if {$next ne ""} { lappend front [list $next $name] }
            }
        } elseif {$macro} {
            lappend srams [list $pin [clock_branch clk_core $cell]]
            dict set leaf [get_full_name $pin] $up
        } elseif {[get_property $cell is_sequential] && [get_property $pin is_register_clock]} {
            lappend flops [list $pin [clock_branch clk_core $cell]]
            dict set leaf [get_full_name $pin] $up
        }
    }
}

# The registers behind each clock cell
set behind [dict create]
foreach row $flops {
    set cell [dict get $leaf [get_full_name [lindex $row 0]]]
    while {$cell ne ""} {
        dict lappend behind $cell [lindex $row 0]
        set cell [dict get $parent $cell]
    }
}
proc flops_behind {cell} { expr {[dict exists $::behind $cell] ? [dict get $::behind $cell] : {}} }

# Arrival midway between the early and late rising edge, as the clock tree check takes it
proc arrival {pin} { expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2} }

# Figures: first and last register, mean, and each SRAM clock pin's offset from the mean
# of its branch's registers
proc figures {} {
    set first 1e9
    set last -1e9
    set sums [dict create]
    set counts [dict create]
    foreach row $::flops {
        lassign $row pin branch
        set time [arrival $pin]
        if {$time < $first} { set first $time; set first_pin $pin }
        if {$time > $last} { set last $time; set last_pin $pin }
        dict incr counts $branch
        dict set sums $branch [expr {([dict exists $sums $branch] ? [dict get $sums $branch] : 0) + $time}]
    }
    set total [tcl::mathop::+ {*}[dict values $sums]]
    set offsets {}
    foreach row $::srams {
        lassign $row pin branch
        lappend offsets [expr {[arrival $pin] - [dict get $sums $branch] / [dict get $counts $branch]}]
    }
    return [dict create first $first last $last first_pin $first_pin last_pin $last_pin \
        mean [expr {$total / [llength $::flops]}] offsets $offsets]
}
proc worst_sram {figures} { tcl::mathfunc::max 0 {*}[lmap offset [dict get $figures offsets] { expr {abs($offset)} }] }
proc spread {figures} { expr {[dict get $figures last] - [dict get $figures first]} }

# The next flavour of a cell: faster is R, L, SL in that order
proc flavour {cell direction} {
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return "" }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    return [lindex [get_lib_cells -quiet */$base[lindex $order $index]] 0]
}

proc span_behind {cell} {
    set times [lmap pin [flops_behind $cell] { arrival $pin }]
    if {![llength $times]} { return {0 0} }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# One swap toward the aim: $cell to its next flavour; kept only if it helped
# what: late, early, or an SRAM pin's index
# A swap that moves its own end by 0.2 ps may widen the spread by the tolerance: the
# flavour's input capacitance moves the cell's siblings too, and the next register at
# the end often lies within a few hundredths of a picosecond (clock_skew_tolerance). A
# cell that was swapped one way is never swapped back.
set tolerance [expr {[info exists clock_skew_tolerance] ? $clock_skew_tolerance : 0.001}]
set swaps {}
set refused {}
set swapped [dict create]
proc try_swap {cell direction what before} {
    if {[dict exists $::swapped $cell] && [dict get $::swapped $cell] ne $direction} { lappend ::refused $cell; return 0 }
    set master [flavour $cell $direction]
    if {$master eq ""} { lappend ::refused $cell; return 0 }
    set old [get_property [get_cells $cell] ref_name]
    lassign [span_behind $cell] old_first old_last
    replace_cell [get_cells $cell] $master
    set after [figures]
    lassign [span_behind $cell] new_first new_last
    set keep [expr {[spread $after] <= [spread $before] + $::tolerance}]
    if {[worst_sram $after] > max($::clock_sram_aim, [worst_sram $before]) + 0.001} { set keep 0 }
    if {[dict get $after mean] > max($::clock_mean_aim, [dict get $before mean]) + 0.001} { set keep 0 }
    switch -- $what {
        late { if {$new_last > $old_last - 0.2} { set keep 0 } }
        early { if {$new_first < $old_first + 0.2} { set keep 0 } }
        default {
            set old_offset [expr {abs([lindex [dict get $before offsets] $what])}]
            if {abs([lindex [dict get $after offsets] $what]) > $old_offset - 0.2} { set keep 0 }
        }
    }
    if {!$keep} {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$old] 0]
        lappend ::refused $cell
        return 0
    }
    lappend ::swaps [list $cell $old [get_name $master] $what]
    dict set ::swapped $cell $direction
    return 1
}

# Walk from a sink's leaf cell to the root and swap the first cell that serves
proc move {pin direction what before} {
    set cell [dict get $::leaf [get_full_name $pin]]
    while {$cell ne "" && [llength [flops_behind $cell]] <= $::clock_swap_flops} {
        if {$cell ni $::refused && [try_swap $cell $direction $what $before]} { return 1 }
        set cell [dict get $::parent $cell]
    }
    return 0
}

set start [figures]
set out [open $report_file w]
proc say {text} { puts $text; puts $::out $text }
proc summary {title figures} {
    say [format "%-7s first %6.1f ps  last %6.1f ps  spread %5.1f ps  mean %6.1f ps  worst SRAM offset %5.1f ps" \
        $title [dict get $figures first] [dict get $figures last] [spread $figures] [dict get $figures mean] [worst_sram $figures]]
}
say "Clock skew ECO, clk_core at SS, extracted: [llength $flops] registers, [llength $srams] SRAM clock pins"
say [format "aim: spread %.1f ps, SRAM offset %.1f ps, mean at most %.1f ps, at most %d registers behind a swapped cell" \
    $clock_skew_aim $clock_sram_aim $clock_mean_aim $clock_swap_flops]
summary before $start
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Registers
# Where neither end can move, cells with up to clock_swap_flops_wide registers behind them
# are tried as well, once, since the mean insertion aim now guards what a large branch does.
set swap_flops $clock_swap_flops
set stuck {}
while {1} {
    set now [figures]
    if {[spread $now] <= $clock_skew_aim} break
    set moved 0
    foreach side {late early} {
        if {$side in $stuck} continue
        set pin [dict get $now [expr {$side eq "late" ? "last_pin" : "first_pin"}]]
        if {[move $pin [expr {$side eq "late" ? "faster" : "slower"}] $side $now]} { set moved 1; break }
        lappend stuck $side
        say "$side end stays at [get_full_name $pin]: no cell on its way to the root can move it"
    }
    if {!$moved && $clock_swap_flops < $clock_swap_flops_wide} {
        set clock_swap_flops $clock_swap_flops_wide
        set stuck {}
        set refused {}
        say "cells with up to $clock_swap_flops registers behind them are tried now"
        continue
    }
    if {!$moved} break
}
set clock_swap_flops $swap_flops

# SRAM clock pins
# A pin that no cell on its own way can move is brought nearer its branch's flops from
# their side: the branch's registers furthest from it, a few at a time, are moved toward
# it, and each swap stays only if the pin's offset shrinks by 0.2 ps.
proc move_branch {branch offset index before} {
    set direction [expr {$offset > 0 ? "slower" : "faster"}]
    set timed [lmap row $::flops {
        expr {[lindex $row 1] eq $branch ? [list [lindex $row 0] [arrival [lindex $row 0]]] : [continue]}
    }]
    set order [expr {$offset > 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lrange [lsort -real $order -index 1 $timed] 0 19] {
        if {[move [lindex $entry 0] $direction $index $before]} { return 1 }
    }
    return 0
}
set index 0
foreach row $srams {
    while {1} {
        set now [figures]
        set offset [lindex [dict get $now offsets] $index]
        if {abs($offset) <= $clock_sram_aim} break
        if {[move [lindex $row 0] [expr {$offset > 0 ? "faster" : "slower"}] $index $now]} continue
        if {[move_branch [lindex $row 1] $offset $index $now]} continue
        say [format "SRAM clock pin %s stays at %+.1f ps" [get_full_name [lindex $row 0]] $offset]
        break
    }
    incr index
}

set end [figures]
summary after $end
say [format "worst slack at SS, functional mode: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {![llength $swaps]} {
    say "CLOCK SKEW: nothing to swap"
} else {
    say "CLOCK SKEW: [llength $swaps] cells swapped"
    foreach swap $swaps {
        lassign $swap cell old new what
        set count [llength [flops_behind $cell]]
        set reason [expr {[string is integer $what] ? "SRAM [get_full_name [lindex $srams $what 0]]" : "$what end"}]
        say [format "  %-40s %-22s -> %-22s %4d registers  %s" $cell $old $new $count $reason]
    }
}
close $out
file delete $results/10_1_clock_skew.spef
write_db $results/10_1_clock_skew.odb
