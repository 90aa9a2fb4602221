# Timing and clocks of a stage at one corner in one mode, as sign-off reads them

source flow/settings.tcl
set corners [list $::env(FLOW_CORNER)]
source flow/corners.tcl
read_db $::env(FLOW_DB)
source flow/rc.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set file $::env(FLOW_REPORT)

# Parasitics
if {$::env(FLOW_PARASITICS) eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $file].spef
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Sign-off holds scan_en by case analysis in the functional mode.
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]

# Clock arrival at a pin, midway between its early and late rising edge
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Registers on port paths: those that inputs reach and those that drive outputs
set inputs [lmap port [all_inputs] {
    if {[regexp {^(clk_|rst_|scan_en$|scan_mode$)} [get_full_name $port]]} continue
    set port
}]
set at_ports {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {[sta::is_clock $input]} { dict set at_ports [get_full_name $input] 1 }
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[sta::is_clock $pin]} { dict set at_ports [get_full_name $pin] 1 }
}

set out [open $file w]
puts $out "$mode at $corner ($::env(FLOW_PARASITICS) parasitics)"
puts $out [format "setup: worst %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold: worst %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Clocks
foreach clock {clk_core clk_ahb} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set time [arrival $pin]
        if {$time eq ""} continue
        if {[get_property [$pin instance] ref_name] in $macro_masters} {
            lappend macros $time
        } else {
            dict set flops [get_full_name $pin] $time
        }
    }
    set times [dict values $flops]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst_port 0.0
    set worst_name ""
    dict for {pin time} $flops {
        if {[dict exists $at_ports $pin] && abs($time - $mean) > $worst_port} {
            set worst_port [expr {abs($time - $mean)}]
            set worst_name $pin
        }
    }
    puts $out [format "%s: %d registers at %.1f to %.1f ps, mean %.1f, spread %.1f ps" $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $out [format "%s: port registers within %.1f ps of the mean (%s)" $clock $worst_port $worst_name]
    if {[llength $macros]} {
        puts $out [format "%s: %d SRAM clock pins at %.1f to %.1f ps" $clock [llength $macros] \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
}

# SRAMs against their bank-side registers: those that drive their inputs and those
# that capture their read data
set worst_bank 0.0
set worst_macro ""
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set pins [get_pins -of_objects $inst]
    set clocks [lmap pin $pins { expr {[sta::is_clock $pin] ? $pin : [continue]} }]
    set inputs [lmap pin $pins { expr {![sta::is_clock $pin] && [get_property $pin direction] eq "input" ? $pin : [continue]} }]
    set outputs [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
    set bank_side {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[sta::is_clock $pin] && [set time [arrival $pin]] ne ""} { lappend bank_side $time }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
            if {[sta::is_clock $input] && [set time [arrival $input]] ne ""} { lappend bank_side $time }
        }
    }
    if {![llength $bank_side]} continue
    set mean [expr {[tcl::mathop::+ {*}$bank_side] / [llength $bank_side]}]
    foreach pin $clocks {
        set time [arrival $pin]
        if {$time ne "" && abs($time - $mean) > abs($worst_bank)} {
            set worst_bank [expr {$time - $mean}]
            set worst_macro [get_full_name $pin]
        }
    }
}
puts $out [format "SRAM clock pins: at most %.1f ps from the mean of their bank-side registers (%s)" $worst_bank $worst_macro]

# Clock slew at the register pins, macros apart
set slews [lmap pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} continue
    list [get_property $pin slew_max] [get_full_name $pin]
}]
set slews [lsort -real -decreasing -index 0 $slews]
puts $out [format "clock slew at registers: at most %.1f ps (%s)" {*}[lindex $slews 0]]
close $out

report_clock_skew -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
