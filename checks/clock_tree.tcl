# Clock tree by branch on the routed database, at one corner in the functional mode
# Run from the project root: CHECK_DB=FILE CHECK_CORNER=slow|fast CHECK_OUT=FOLDER

source flow/settings.tcl
if {[info exists ::env(CHECK_THREADS)]} { set threads $::env(CHECK_THREADS) }
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_OUT)
set corners [list $corner]
source flow/corners.tcl
read_db $::env(CHECK_DB)
source flow/rc.tcl

# Limits
# Insertion is judged at SS only, where the plan sets it. Skew counts the registers of
# one clock, SRAMs apart, which are held to their bank-side registers instead.
set insertion_limit [dict get {slow 250.0 fast 1e9} $corner]
set skew_limit 30.0
set sram_limit 15.0
set slew_limit 60.0

file mkdir $folder
set report [open $folder/clock_tree_$corner.txt w]
puts $report "clock-tree $corner: $::env(CHECK_DB)"
proc say {text} { puts $text; puts $::report $text }
set misses 0
proc miss {text} { say "MISS $text"; incr ::misses }

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $folder/clock_tree_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# Branches
source flow/clock_branches.tcl

# Sinks
# Each tree is followed from its port through buffers, inverters and clock gates, and
# every cell passed counts as a level.
set sinks {}
set unknown 0
foreach clock {clk_core clk_ahb} {
    set port [get_ports -quiet $clock]
    if {$port eq ""} { miss "no port $clock"; continue }
    set front [list [list [get_nets -quiet -of_objects $port] 0 0]]
    while {[llength $front]} {
        set front [lassign $front step]
        lassign $step net levels inverted
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$pin instance]
            set macro [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
            if {!$macro && ([get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                set flip [expr {[get_property $cell is_inverter] ? !$inverted : $inverted}]
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $out]
                    if {$next ne ""} { lappend front [list $next [expr {$levels + 1}] $flip] }
                }
            } elseif {$macro || ([get_property $cell is_sequential] && [get_property $pin is_register_clock])} {
                if {$inverted} { miss "[get_full_name $pin] takes an inverted $clock"; continue }
                lappend sinks [list $clock $pin $levels $macro [clock_branch $clock $cell]]
            } elseif {[incr unknown] <= 5} {
                miss "$clock reaches [get_full_name $pin] ([get_property $cell ref_name]), which is neither a buffer, a clock gate nor a register"
            }
        }
    }
}
if {$unknown > 5} { miss "the trees reach [expr {$unknown - 5}] more such pins" }

# Arrival: midway between the early and late rising edge
set table {}
set unread 0
foreach sink $sinks {
    lassign $sink clock pin levels macro branch
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
        if {[incr unread] <= 5} { miss "no arrival of $clock at [get_full_name $pin]" }
        continue
    }
    set slew [get_property $pin slew_max]
    dict lappend table $clock [list [expr {($early + $late) / 2}] $levels $macro $branch [get_full_name $pin] $slew]
}
if {$unread > 5} { miss "[expr {$unread - 5}] more sinks have no arrival" }

# Figures
proc span {rows field} { set values [lmap row $rows { lindex $row $field }]; list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] }
proc mean {rows} { expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]] / [llength $rows]} }
say [format "%-8s %-7s %6s %6s %8s %8s %8s %7s %7s" clock branch flops srams first mean last skew levels]
foreach clock {clk_core clk_ahb} {
    if {![dict exists $table $clock]} { miss "no sinks measured on $clock"; continue }
    set rows [dict get $table $clock]
    set flops [lmap row $rows { expr {[lindex $row 2] ? [continue] : $row} }]
    set srams [lmap row $rows { expr {[lindex $row 2] ? $row : [continue]} }]
    foreach branch {west centre north spine south ahb} {
        set part [lmap row $rows { expr {[lindex $row 3] eq $branch ? $row : [continue]} }]
        if {![llength $part]} continue
        set part_flops [lmap row $part { expr {[lindex $row 2] ? [continue] : $row} }]
        lassign [span $part 0] first last
        lassign [span $part 1] shallow deep
        say [format "%-8s %-7s %6d %6d %8.1f %8.1f %8.1f %7.1f %7s" $clock $branch [llength $part_flops] \
            [expr {[llength $part] - [llength $part_flops]}] $first [mean $part] $last [expr {$last - $first}] "$shallow-$deep"]
    }
    lassign [span $flops 0] first last
    lassign [span $flops 1] shallow deep
    set skew [expr {$last - $first}]
    set insertion [mean $flops]
    say [format "%-8s %-7s %6d %6d %8.1f %8.1f %8.1f %7.1f %7s" $clock all [llength $flops] [llength $srams] $first $insertion $last $skew "$shallow-$deep"]
    set flops [lsort -real -index 0 $flops]
    say "$clock: earliest [lindex $flops 0 4], latest [lindex $flops end 4]"
    if {$clock eq "clk_core" && $insertion > $insertion_limit} {
        miss [format "clk_core: mean insertion %.1f ps over %.0f ps" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        miss [format "%s: skew %.1f ps over %.0f ps (%s at %.1f ps, %s at %.1f ps)" $clock $skew $skew_limit \
            [lindex $flops 0 4] [lindex $flops 0 0] [lindex $flops end 4] [lindex $flops end 0]]
    }
    set slews [lsort -real -index 5 $rows]
    if {[lindex $slews end 5] > $slew_limit} {
        miss [format "%s: clock slew %.1f ps at %s over %.0f ps" $clock [lindex $slews end 5] [lindex $slews end 4] $slew_limit]
    }

    # SRAM clock pins against the mean of the flops of their branch
    foreach row $srams {
        lassign $row time levels macro branch name
        set near [lmap other $flops { expr {[lindex $other 3] eq $branch ? $other : [continue]} }]
        set offset [expr {$time - [mean $near]}]
        if {abs($offset) > $sram_limit} {
            miss [format "%s: SRAM clock pin %s %+.1f ps from the flops of branch %s" $clock $name $offset $branch]
        }
    }
    if {[llength $srams]} {
        set offsets [lmap row $srams {
            set branch [lindex $row 3]
            expr {[lindex $row 0] - [mean [lmap other $flops { expr {[lindex $other 3] eq $branch ? $other : [continue]} }]]}
        }]
        say [format "%s: %d SRAM clock pins at %+.1f to %+.1f ps from the flops of their branch" $clock [llength $srams] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}

if {$misses} {
    say "CLOCK TREE FAIL $corner: $misses misses"
    close $report
    exit 1
}
say "CLOCK TREE PASS $corner"
close $report
