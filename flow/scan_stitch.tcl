# Scan stitching by placement: chains 0 to 14 on clk_core, chain 15 on clk_ahb

source flow/settings.tcl
source flow/libraries.tcl
source flow/geometry.tcl
read_db $results/4_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop that drives a net, through buffers and inverters
proc driving_flop {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match $scan_flops [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk_core clk_ahb}} { error "[$inst getName] is clocked from '$root'" }
    dict lappend domains $root $inst
    dict set domain_of $inst $root
}

# Synchronizer first stages
# A flop whose data comes straight from a flop of the other clock is a first stage;
# no chain may end on one.
set first_stages {}
foreach inst [dict keys $domain_of] {
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
        dict set first_stages $inst 1
    }
}

# Bus registers
# Every register that drives a bus of the layer plan or belongs to a station, and the
# packer's, whose outputs write the banks
set bus_patterns [concat [dict values $bus_stations] $scan_end_kept_off]
foreach {bus pair drivers} $bus_layer_plan {
    foreach {kind pattern} $drivers { if {$kind eq "instance"} { lappend bus_patterns $pattern } }
}
set bus_registers {}
foreach inst [dict keys $domain_of] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $bus_patterns {
        if {[regexp -- $pattern $name]} { dict set bus_registers $inst 1; break }
    }
}

# Order
# Each chain covers a strip of the die: down its west half from the north edge, where
# the scan ports are, and back up its east half.
proc strip_order {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]
    set east [lmap item [lrange $by_x $half end] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]
    concat [lmap item [lsort -integer -decreasing -index 1 $west] { lindex $item 0 }] \
           [lmap item [lsort -integer -index 1 $east] { lindex $item 0 }]
}
proc split_strips {insts count} {
    set by_x [lmap item [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]] { lindex $item 0 }]
    set total [llength $by_x]
    set strips {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend strips [lrange $by_x $first $last]
    }
    return $strips
}
set chains [lmap strip [split_strips [dict get $domains clk_core] $core_chains] { strip_order $strip }]
lappend chains [strip_order [dict get $domains clk_ahb]]

# A chain that would end on a first stage ends on the nearest other flop instead. The
# last flop's output also runs to the chain's scan port on the north edge, so a chain
# ends off the bus registers too, or else that wire joins the bus and crosses the bank
# row through whichever pin channel the router takes.
proc chain_end {chain avoided} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $chain $i]
        if {![dict exists $::first_stages $inst] && ![dict exists $avoided $inst]} { return $i }
    }
    return -1
}
set moved_ends 0
set chains [lmap chain $chains {
    set i [chain_end $chain $bus_registers]
    if {$i < 0} {
        puts "scan chains: a chain holds only bus registers and first stages, and may end on a bus register"
        set i [chain_end $chain {}]
    }
    if {$i < 0} { error "a chain holds only synchronizer first stages" }
    if {[dict exists $bus_registers [lindex $chain end]]} { incr moved_ends }
    concat [lreplace $chain $i $i] [list [lindex $chain $i]]
}]

# Stitch
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return $net
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $reports/5_scan_chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $net
        set net [output_net $inst]
    }

    # The port was tied low in synthesis, through a port buffer or straight from a tie cell.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$port_net getFirstOutput]
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set input [$driver_inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        $driver disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        lassign [centre [lindex $chain end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }

    # Ties left without loads go.
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
        set tie [[$tie_net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    puts $report "chain $index [dict get $domain_of [lindex $chain 0]] [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    incr index
}
close $report

set lengths [lmap chain $chains { llength $chain }]
set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] - 1}]
puts [format "scan chains: %s, spread %.1f%%, %d first stages kept off chain ends, %d chain ends moved off bus registers" \
    $lengths [expr {100 * $spread}] [dict size $first_stages] $moved_ends]

write_db $results/5_scan_stitch.odb
write_verilog $results/5_scan_stitch.v
write_def $results/5_scan_stitch.def
