# ECO on the routed database: repair on extracted parasitics at every corner, in both modes

source flow/settings.tcl
set corners {slow typical fast}
source flow/corners.tcl
read_db $results/10_1_clock_skew.odb
source flow/rc.tcl
set ::scan_held 0
source flow/modes.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set report $reports/11_eco.rpt

# Pin channels
# With eco_channel_clear set, nets of the buses it names that the
# router took into a pin channel are split at the spine's west mouth and routed again,
# ahead of the timing repair (flow/channel_clear.tcl).
if {[info exists eco_channel_clear] && [llength $eco_channel_clear]} { source flow/channel_clear.tcl }

# Parasitics
# The kit's extraction rules have one corner, which every scene of both modes reads.
proc extract {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach scene [get_scenes *] { read_spef -corner [get_name $scene] $spef }
}

# Worst slack in every scene, and limit misses
proc misses {title} {
    set lines [list $title]
    set worst_setup 1e9
    set worst_hold 1e9
    foreach scene [get_scenes *] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        lappend lines [format "  %-14s setup %8.1f ps  hold %8.1f ps" [get_name $scene] $setup $hold]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    lappend lines "  slew misses $slew, capacitance misses $cap"
    return [list [join $lines \n] $worst_setup $worst_hold [expr {$slew + $cap}]]
}

extract $results/11_eco_before.spef

# Port references
# The constraints count port delays from the register nearest the mean clock arrival,
# which they pick when read: above, before the wires were extracted. Sign-off picks it on
# extracted wires, and a port's hold at FF read up to 10 ps better here than there. With
# eco_constraints_after_extraction set, both modes read their constraints again now.
if {[info exists eco_constraints_after_extraction] && $eco_constraints_after_extraction} {
    foreach mode {func shift} {
        set_mode $mode
        read_sdc -mode $mode [set ${mode}_sdc]
    }
    set_mode func
}
set hold_margin [expr {$hold_margin + $eco_hold_extra}]
lassign [misses "before"] before_text worst_setup worst_hold limit_misses
set out [open $report w]
puts $out $before_text

# Nothing to fix
# Hold keeps its repair margin here too, since the top level's flat timing reads hold
# inside the block a few picoseconds worse.
if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && $limit_misses == 0} {
    puts $out "ECO: nothing to fix"
    close $out
    puts "ECO: nothing to fix"
} else {
    close $out

    # Repair
    # The routed repair extracts, repairs, routes the changes and extracts again, round
    # by round, and takes back a round that made things worse.
    set before_count [llength [$block getInsts]]
    unset_dont_use [get_lib_cells $hold_cells]
    source $::env(ECO_REPAIR)
    set_dont_use [get_lib_cells $hold_cells]

    extract $results/11_eco_after.spef
    lassign [misses "after"] after_text
    set out [open $report a]
    puts $out [format "ECO: %+d cells" [expr {[llength [$block getInsts]] - $before_count}]]
    puts $out $after_text
    close $out
}
write_db $results/11_eco.odb
