# Hand-off views against the routed block, one part, mode and corner a session
# Run from the project root: CHECK_PART=flat|model|load CHECK_MODE=func|shift
# CHECK_CORNER=slow|typical|fast CHECK_DB=FILE CHECK_VIEWS=FOLDER CHECK_OUT=FOLDER;
# checks/views.py judges the tables.
#
# flat timing of the routed database and the tiny top built on the mode's timing model each
# write every port's worst setup and hold slack, and load reads the netlist and a SPEF afresh.
# Each part ends its table with a line "done", so a session that stops short is seen.

source flow/settings.tcl
if {[info exists ::env(CHECK_THREADS)]} { set threads $::env(CHECK_THREADS) }
set part $::env(CHECK_PART)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views $::env(CHECK_VIEWS)
set folder $::env(CHECK_OUT)
if {$mode ni {func shift}} { error "CHECK_MODE is func or shift, not $mode" }
set stem [expr {$mode eq "func" ? $corner : "shift_$corner"}]
file mkdir $folder
set table [open $folder/${part}_$stem.txt w]
puts $table "$part $mode $corner"

proc slack {port side} {
    set value [get_property $port slack_$side]
    expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.2f $value] : "none"}
}

# Data ports only: a clock port's slack covers every path inside the block.
proc data_ports {} {
    set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    lmap port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
        if {$port in $clocks || [get_property [get_ports $port] direction] ni {input output}} continue
        set port
    }
}

proc port_slacks {} {
    lmap port [data_ports] {
        set object [get_ports $port]
        list port $port [get_property $object direction] [slack $object max] [slack $object min]
    }
}

# In shift the tester's resets reach the outputs through the synchronizer bypass, and
# those paths set the port's worst setup slack, which then says nothing of the reset's
# arcs into the block (clock gate enables, the synchronizers' recovery). So shift also
# times every input with its paths to outputs cut. Call it last, because the cut stays.
proc register_slacks {} {
    set_false_path -to [all_outputs]
    lmap port [data_ports] {
        set object [get_ports $port]
        if {[get_property $object direction] ne "input"} continue
        list registers $port input [slack $object max] [slack $object min]
    }
}

# Rising clock arrival at a pin, early and late
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} { error "no rising clock arrival at [get_full_name $pin]" }
    list $early $late
}

if {$part eq "flat"} {
    set corners [list $corner]
    source flow/corners.tcl
    read_db $::env(CHECK_DB)
    source flow/rc.tcl

    # Parasitics, extracted afresh
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $folder/flat_$stem.spef
    read_spef $folder/flat_$stem.spef
    file delete $folder/flat_$stem.spef

    # The project's constraints without port drivers, as the views were written
    source flow/views_constraints.tcl
    read_sdc_without_drivers [set ${mode}_sdc]
    foreach row [port_slacks] { puts $table [join $row] }

    # The tiny top counts its budgets from the clock port, so it needs the arrival at
    # each clock's reference pin: late for launch and early for capture.
    foreach clock [lmap object [all_clocks] { get_full_name $object }] {
        set pin [dict get [at_mean_arrival $clock] -reference_pin]
        puts $table "reference $clock [get_full_name $pin] [join [arrival $pin]]"
    }

    # Tiny top: one port for each of the block's signal ports, wired straight through
    set buses {}
    foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
        set direction [get_property [get_ports $port] direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(\w+)\[(\d+)\]$} $port -> name bit]} {
            dict lappend buses $name $bit
            dict set directions $name $direction
        } else {
            dict set buses $port {}
            dict set directions $port $direction
        }
    }
    set verilog [open $folder/top_$stem.v w]
    puts $verilog "module views_top ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $verilog "  [dict get $directions $name] $range$name;"
    }
    puts $verilog "  $top u_block ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
    puts $verilog "endmodule"
    close $verilog
    if {$mode eq "shift"} { foreach row [register_slacks] { puts $table [join $row] } }
} elseif {$part eq "model"} {
    # The block by its abstract and its timing model alone
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/$top.lef
    read_liberty $views/${top}_$stem.lib
    read_verilog $folder/top_$stem.v
    link_design views_top
    set_thread_count $threads

    # Reference arrivals from the flat session
    set flat [open $folder/flat_$stem.txt]
    set shift {}
    foreach line [split [read $flat] \n] {
        if {[lindex $line 0] eq "reference"} { dict set shift [lindex $line 1] [lrange $line 3 4] }
    }
    close $flat
    if {![dict size $shift]} { error "flat_$stem.txt gives no reference arrivals" }

    # The written constraints, each port delay moved from its reference pin to the clock
    # port. The model carries its check arcs derated but its delay arcs at nominal, so the
    # global derates stand; those on cells inside the block match nothing here.
    rename get_pins get_pins_kept
    proc get_pins {args} { list reference [lindex $args end] }
    foreach command {set_input_delay set_output_delay} {
        rename $command ${command}_kept
        proc $command {args} [string map [list COMMAND $command] {
            set options {}
            set values {}
            set reference ""
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word eq "-reference_pin"} {
                    set reference [lindex $args [incr i]]
                } elseif {$word eq "-clock"} {
                    lappend options $word [set clock [lindex $args [incr i]]]
                } elseif {[string match -* $word] && ![string is double -strict $word]} {
                    lappend options $word
                } else {
                    lappend values $word
                }
            }
            if {$reference eq "" || [llength $values] != 2} { error "COMMAND: expected a delay, ports and -reference_pin in '$args'" }
            lassign [dict get $::shift [get_full_name $clock]] early late
            lassign $values delay ports
            set max [expr {"-max" in $options}]
            if {"COMMAND" eq "set_input_delay"} {
                foreach port $ports { dict set ::clocked [get_full_name $port] 1 }
                set delay [expr {$delay + ($max ? $late : $early)}]
            } elseif {$::moved} {
                set delay [expr {$delay - ($max ? $early : $late)}]
            }
            COMMAND_kept {*}$options $delay $ports
        }]
    }
    rename set_timing_derate set_timing_derate_kept
    proc set_timing_derate {args} {
        if {[lindex $args end] ne "" && ![string is double -strict [lindex $args end]]} return
        set_timing_derate_kept {*}$args
    }
    rename get_lib_cells get_lib_cells_kept
    proc get_lib_cells {args} { list }
    rename current_design current_design_kept
    proc current_design {args} {}
    set clocked {}
    set moved 1
    source $views/$top.$mode.sdc
    set slacks [port_slacks]

    # An input without an input delay (the resets) is timed only by exceptions that ignore
    # clock latency, and its paths to outputs must meet the output budgets as written.
    set moved 0
    source $views/$top.$mode.sdc
    foreach row [port_slacks] {
        if {[lindex $row 2] eq "input" && ![dict exists $clocked [lindex $row 1]]} {
            set slacks [lmap line $slacks { expr {[lindex $line 1] eq [lindex $row 1] ? $row : $line} }]
        }
    }
    foreach command {get_pins set_input_delay set_output_delay set_timing_derate get_lib_cells current_design} {
        rename $command {}
        rename ${command}_kept $command
    }
    foreach row $slacks { puts $table [join $row] }
    if {$mode eq "shift"} { foreach row [register_slacks] { puts $table [join $row] } }
} elseif {$part eq "load"} {
    set corners [list $corner]
    source flow/corners.tcl
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/${top}_$corner.spef

    # A driver whose net has no load has nothing to annotate.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "unannotated driver $name is neither pin nor port" }
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        if {$loads} {
            puts $table "unannotated $name [get_full_name $net]"
            incr unannotated
        } else {
            puts $table "unloaded $name"
        }
    }
    puts $table "nets [llength [get_nets *]] instances [llength [get_cells *]] unannotated $unannotated"
} else {
    error "CHECK_PART is flat, model or load, not $part"
}

puts $table "done"
close $table
