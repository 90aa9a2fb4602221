# Clock trees for clk_core and clk_ahb, then setup and hold repair at both corners

source flow/settings.tcl
source flow/corners.tcl
source flow/geometry.tcl
read_db $results/7_detail_place.odb
set ::scan_held 0
read_sdc $func_sdc
source flow/rc.tcl
set_dont_use $dont_use

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, and
# M5 (19 ohm/um) is nearer what it gets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock gate copies
# A gate's sinks that lie more than clock_gate_reach from it, and nearer the gate's own
# clock source than the gate is, take the clock past themselves out to the gate and back.
# Those on one side of the gate, at least clock_gate_group of them, get a copy of the
# gate at their centre, on the same clock, enable and scan enable. Sinks beyond the gate
# keep it, since a copy there would only lengthen the way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$clock_gate_reach * $dbu}]
set gate_copies 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gate_net [[$gate findITerm GCLK] getNet]
    set clock_net [[$gate findITerm CLK] getNet]
    if {$gate_net eq "NULL" || $clock_net eq "NULL"} continue
    set source_pin [lindex [$clock_net getBTerms] 0]
    if {$source_pin eq ""} {
        set driver [$clock_net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [centre [$driver getInst]]
    } else {
        set source [centre $source_pin]
    }
    set place [centre $gate]
    set sides {}
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [centre [$iterm getInst]]
        if {[distance $sink $place] <= $reach || [distance $sink $source] >= [distance $place $source]} continue
        lassign [lmap a $sink b $place { expr {$a - $b} }] dx dy
        set side [expr {abs($dx) >= abs($dy) ? ($dx < 0 ? "west" : "east") : ($dy < 0 ? "south" : "north")}]
        dict lappend sides $side $iterm
    }
    dict for {side iterms} $sides {
        if {[llength $iterms] < $clock_gate_group} continue
        set name [$gate getName]_$side
        set copy [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set copy_net [odb::dbNet_create $block ${name}_clock]
        $copy_net setSigType [$gate_net getSigType]
        [$copy findITerm GCLK] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {round(double($sum_x) / [llength $iterms])}] [expr {round(double($sum_y) / [llength $iterms])}]
        $copy setPlacementStatus PLACED
        puts [format "clock gate copy: %s for %d sinks %s of %s" $name [llength $iterms] $side [$gate getName]]
        incr gate_copies
    }
}
if {$gate_copies} { detailed_placement }

# Tree
# Every clock buffer is SLVT, which takes about 16% off each stage at SS, and the list
# reaches BUFx24, which took one level out. Sink clusters span at most 20 um, so that
# the fenced stations' thin bands get leaves of their own: with the builder's own
# clusters the routed setup at SS was 15 ps worse. No clock net gets a wider rule. The
# SRAM clock pins stay behind their own gates on the register tree, balanced with the
# bank-side flops.
set clock_buffers [lmap size {4 6f 8 12 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
set cts_args [list -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers -apply_ndr none \
    -sink_clustering_max_diameter 20]
if {[info exists ::env(CTS_ARGS)]} { lappend cts_args {*}$::env(CTS_ARGS) }
# The builder sizes the clock gates by their loads and picks each gate's flavour among
# those it may use. With the LVT and RVT gates barred while it builds, the gates are SLVT
# like the buffers: on release 1.1's placed layout the mean insertion at SS fell from
# 258.7 to 255.3 ps on the placement estimate (run ct-gates-1), and the gates' flavours
# no longer spread the registers that the skew stage then has to trim.
set slow_gates [get_lib_cells [concat {*}[lmap size {1 2 3 4 5} { list */ICGx${size}_ASAP7_75t_L */ICGx${size}_ASAP7_75t_R }]]]
set_dont_use $slow_gates
clock_tree_synthesis {*}$cts_args
unset_dont_use $slow_gates

# Trunk
# The cells that every sink of a clock passes, from the port down to the first branch,
# delay the whole tree alike. On one layout of release 1.1 the builder left the core
# clock's first branch 32 um south of its three loads, which cost 17 ps of mean arrival
# on the placement estimate (run ct-branch), so the first branch goes to the centre of
# its loads where it is not the root itself. The root stays by the port, which only a
# BUFx2 drives. Then each trunk cell is sized for the least mean arrival at its
# registers, whatever that does to its own slew. On the grade's routed layout of run
# trunk-gr the root as BUFx6f and the first branch as BUFx16f came 9.7 ps earlier than
# both as BUFx24 (run ct-root, extracted): the port drives a smaller input faster, and
# the larger buffers' own delay outweighs their drive on these nets. Each cell tries
# every buffer of the tree in turn, from the port down, twice over.
set ::clock_tree_built 1
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

proc clock_registers {clock} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        if {[get_full_name [lindex [get_property $pin clocks] 0]] eq $clock} { lappend pins $pin }
    }
    return $pins
}

proc mean_arrival {pins} {
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

foreach clock {clk_core clk_ahb} {
    set trunk {}
    set net [[$block findBTerm $clock] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set cell [[lindex $loads 0] getInst]
        if {![regexp {^BUFx} [[$cell getMaster] getName]]} break
        lappend trunk [$cell getName]
        set net [[$cell findITerm Y] getNet]
    }
    set registers [clock_registers $clock]
    set before [mean_arrival $registers]

    # A first branch that only feeds two or three of the builder's top buffers adds a level
    # to every register. On release 1.2's layout of run d7-12 the builder made one such,
    # and the mean late arrival after sizing was 274.0 ps, against 245 to 248 ps on the
    # other layouts of that RTL, whose first branch fed five or six loads. Its loads move to
    # the net above it, and it goes if that brings the mean arrival forward.
    if {[llength $trunk] > 1} {
        set branch [$block findInst [lindex $trunk end]]
        set upper [[$branch findITerm A] getNet]
        set lower [[$branch findITerm Y] getNet]
        set loads [lmap iterm [$lower getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set buffers [lmap iterm $loads { expr {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
        if {[llength $loads] <= 3 && [llength $buffers] == [llength $loads]} {
            foreach iterm $loads { $iterm disconnect; $iterm connect $upper }
            set merged [mean_arrival $registers]
            if {$merged < $before - 0.05} {
                odb::dbInst_destroy $branch
                odb::dbNet_destroy $lower
                set trunk [lrange $trunk 0 end-1]
                puts [format "trunk %s: first branch with %d loads removed, mean late register arrival %.1f -> %.1f ps" \
                    $clock [llength $loads] $before $merged]
            } else {
                foreach iterm $loads { $iterm disconnect; $iterm connect $lower }
                puts [format "trunk %s: first branch with %d loads kept (%.1f ps without it, %.1f with it)" \
                    $clock [llength $loads] $merged $before]
            }
        }
    }

    if {[llength $trunk] > 1} {
        set branch [$block findInst [lindex $trunk end]]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        set box [$branch getBBox]
        set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
        set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
        puts [format "trunk %s: first branch %s from (%.1f, %.1f) to the centre of its %d loads (%.1f, %.1f) um" $clock \
            [$branch getName] {*}[lmap v [$branch getLocation] { expr {$v / double($dbu)} }] $count \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        $branch setLocation $x $y
    }
    foreach round {1 2} {
        foreach name $trunk {
            set best [get_property [get_cells $name] ref_name]
            set best_mean [mean_arrival $registers]
            foreach master $clock_buffers {
                if {$master eq $best} continue
                replace_cell [get_cells $name] [get_lib_cells */$master]
                set mean [mean_arrival $registers]
                if {$mean < $best_mean - 0.05} {
                    set best $master
                    set best_mean $mean
                } else {
                    replace_cell [get_cells $name] [get_lib_cells */$best]
                }
            }
        }
    }
    puts [format "trunk %s: %s, mean late register arrival %.1f -> %.1f ps" $clock \
        [join [lmap name $trunk { format "%s %s" $name [get_property [get_cells $name] ref_name] }] ", "] \
        $before [mean_arrival $registers]]
}
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/8_clock_latency_tree.rpt

# Port budgets
# The SDC counts port delays from the registers' mean arrival once the tree stands.
source flow/modes.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup
repair_timing -setup -setup_margin $setup_margin

# Hold
# With the HB delay cells, hold repair took 2,842 cells where BUFx2 took 5,031.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $results/8_cts.odb
