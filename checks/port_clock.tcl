# Clock arrival at the registers on port paths, at one corner in one mode
# Run from the project root: CHECK_DB=FILE CHECK_MODE=func|shift CHECK_CORNER=slow|fast CHECK_OUT=FOLDER

source flow/settings.tcl
if {[info exists ::env(CHECK_THREADS)]} { set threads $::env(CHECK_THREADS) }
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_OUT)
set corners [list $corner]
source flow/corners.tcl
read_db $::env(CHECK_DB)
source flow/rc.tcl
set limit 30.0

file mkdir $folder
set report [open $folder/${mode}_$corner.txt w]
puts $report "port-clock $mode $corner: $::env(CHECK_DB)"
proc say {text} { puts $text; puts $::report $text }
set misses 0
proc miss {text} { say "MISS $text"; incr ::misses }

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $folder/${mode}_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# Clock trees
# Each tree is followed from its port through buffers and clock gates. Registers behind
# an odd number of inverters would take the falling edge, which this check does not
# measure, so they count as misses.
set sinks {}
set unknown 0
foreach clock [lmap object [all_clocks] { get_full_name $object }] {
    set port [get_ports -quiet $clock]
    if {$port eq ""} { miss "clock $clock has no port of its name"; continue }
    set front [list [list [get_nets -quiet -of_objects $port] 0]]
    while {[llength $front]} {
        set front [lassign $front step]
        lassign $step net inverted
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$pin instance]
            set master [get_property $cell ref_name]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
            if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set flip [expr {[get_property $cell is_inverter] ? !$inverted : $inverted}]
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $out]
                    if {$next ne ""} { lappend front [list $next $flip] }
                }
            } elseif {[get_property $cell is_sequential] && [get_property $pin is_register_clock]} {
                if {$inverted} { miss "[get_full_name $pin] takes an inverted $clock"; continue }
                dict set sinks $clock [get_full_name $cell] $pin
            } elseif {[incr unknown] <= 5} {
                miss "$clock reaches [get_full_name $pin] ($master), which is neither a buffer, a clock gate nor a register"
            }
        }
    }
}
if {$unknown > 5} { miss "the trees reach [expr {$unknown - 5}] more such pins" }

# Insertion delay: midway between the early and late arrival of the rising edge
set arrivals {}
dict for {clock registers} $sinks {
    dict for {name pin} $registers {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
            miss "no arrival of $clock at [get_full_name $pin]"
            continue
        }
        dict set arrivals $clock $name [expr {($early + $late) / 2}]
    }
}

# Registers on port paths
# Clocks, resets and the scan controls are left out: their paths are not port paths
# of the interfaces.
set inputs [lmap port [all_inputs] {
    if {[regexp {^(clk_|rst_|scan_en$|scan_mode$)} [get_full_name $port]]} continue
    set port
}]
set port_registers {}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [$pin instance]
    dict set port_registers [get_full_name $cell] input
    dict set port_cells [get_full_name $cell] $cell
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [$pin instance]
    set name [get_full_name $cell]
    dict set port_cells $name $cell
    dict set port_registers $name [expr {[dict exists $port_registers $name] ? "input and output" : "output"}]
}

# Distance from the mean
foreach clock [dict keys $arrivals] {
    set times [dict get $arrivals $clock]
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst -1.0
    set worst_name ""
    set count 0
    set over 0
    dict for {name time} $times {
        if {![dict exists $port_registers $name]} continue
        incr count
        set distance [expr {abs($time - $mean)}]
        if {$distance > $worst} { set worst $distance; set worst_name $name }
        if {$distance > $limit && [incr over] <= 5} {
            miss [format "%s: %s (%s port) at %.1f ps, %.1f ps from the mean" $clock $name [dict get $port_registers $name] $time [expr {$time - $mean}]]
        }
    }
    if {$over > 5} { miss "$clock: [expr {$over - 5}] more port registers over $limit ps" }
    say [format "port-clock %s %s %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps" $mode $corner $clock \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    if {!$count} {
        miss "$clock: no port registers found"
        continue
    }
    say [format "port-clock %s %s %s: %d port registers, worst %.1f ps from the mean (%s at %.1f ps), limit %.0f ps" \
        $mode $corner $clock $count $worst $worst_name [dict get $times $worst_name] $limit]
}
foreach clock {clk_core clk_ahb} {
    if {![dict exists $arrivals $clock]} { miss "no registers measured on $clock" }
}

# A flop on a port path that no tree reaches has no insertion delay to judge.
set clocked {}
dict for {clock times} $arrivals { foreach name [dict keys $times] { dict set clocked $name $clock } }
set unclocked 0
foreach name [dict keys $port_registers] {
    set cell [dict get $port_cells $name]
    if {[dict exists $clocked $name] || ![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
    if {[incr unclocked] <= 5} { miss "port register $name is on no clock tree" }
}
if {$unclocked > 5} { miss "[expr {$unclocked - 5}] more port registers are on no clock tree" }

if {$misses} {
    say "PORT CLOCK FAIL $mode $corner: $misses misses"
    close $report
    exit 1
}
say "PORT CLOCK PASS $mode $corner"
close $report
