# Timing model of the routed block in one mode at one corner, in a session of its own

source flow/settings.tcl
if {[info exists ::env(VIEW_THREADS)]} { set threads $::env(VIEW_THREADS) }
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_OUT)
set work $::env(VIEW_WORK)
if {$mode ni {func shift}} { error "VIEW_MODE is func or shift, not $mode" }
set stem [expr {$mode eq "func" ? $corner : "shift_$corner"}]
set corners [list $corner]
source flow/corners.tcl
read_db $::env(VIEW_DB)
source flow/rc.tcl
file mkdir $views

# Parasitics
# The timer sees the extracted wires only once the SPEF is read back. The functional
# session writes the corner's SPEF, and the shift session reads that same file.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${top}_$corner.spef
}
read_spef $views/${top}_$corner.spef

# Constraints without port drivers
# The clock port's driver alone moves every arrival by 13 ps at FF, and the model would
# count it into every arc.
source flow/views_constraints.tcl
read_sdc_without_drivers [set ${mode}_sdc]

write_timing_model -library_name ${top}_$stem $work/views_${stem}_model.lib

# Setup through the adders' carry-to-sum arcs
# On this block's adder chains the model writer leaves out the paths through an adder's
# CON to SN arc, from one output of the cell to the other, and it ignores
# set_disable_timing. So we time every port here with and without those arcs, and
# flow/views_adder_arcs.py raises the model's setup by what the arcs cost.
proc setup_slacks {port} {
    set slacks {}
    foreach transition {rise fall} {
        foreach path [find_timing_paths -${transition}_from $port -path_delay max -group_path_count 1] {
            set clock [get_full_name [get_property $path endpoint_clock]]
            set slack [get_property $path slack]
            set kind [expr {[get_ports -quiet [get_full_name [get_property $path endpoint]]] eq "" ? "setup" : "through"}]
            if {![dict exists $slacks "$kind $clock" $transition] || $slack < [dict get $slacks "$kind $clock" $transition]} {
                dict set slacks "$kind $clock" $transition $slack
            }
        }
    }
    return $slacks
}

proc output_slacks {port} {
    lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set value [get_property $port $property]
        expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : "none"}
    }
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set outputs [all_outputs]
foreach port $inputs { dict set with [get_full_name $port] [setup_slacks $port] }
foreach port $outputs { dict set with_output [get_full_name $port] [output_slacks $port] }

set carry_cells [get_lib_cells -quiet {*/FAx1_ASAP7_75t_* */HAxp5_ASAP7_75t_*}]
if {![llength $carry_cells]} { error "no adder cells with a carry-to-sum arc in the libraries" }
set_disable_timing -from CON -to SN $carry_cells
foreach port $inputs { dict set without [get_full_name $port] [setup_slacks $port] }
foreach port $outputs { dict set without_output [get_full_name $port] [output_slacks $port] }
unset_disable_timing -from CON -to SN $carry_cells

set table [open $work/views_${stem}_adder_arcs.txt w]
puts $table "adder arcs $mode $corner"
foreach clock [all_clocks] { puts $table "clock [get_full_name $clock] [get_full_name [get_property $clock sources]]" }
dict for {port slacks} $with {
    dict for {key transitions} $slacks {
        lassign $key kind clock
        dict for {transition slack} $transitions {
            set open none
            if {[dict exists $without $port $key $transition]} { set open [format %.3f [dict get $without $port $key $transition]] }
            puts $table "$kind $port $clock $transition [format %.3f $slack] $open"
        }
    }
}
dict for {port slacks} $with_output {
    puts $table "output $port [join $slacks] [join [dict get $without_output $port]]"
}
puts $table "done"
close $table
