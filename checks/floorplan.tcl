# Holds a DEF of the flow and its settings to the floorplan and scan targets.
# Run from the project root: CHECK_STAGE=STAGE CHECK_DEF=FILE openroad -no_splash -exit checks/floorplan.tcl
# Stages: floorplan (after the scan swap and the taps, which sets utilization), placed
# (chains stitched) and legal (after detailed placement, where no cell may sit in a keep-out).

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(CHECK_DEF)

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "floorplan"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} { puts "MISS $text"; incr ::misses }
proc um {value} { expr {double($value) / $::dbu} }
proc near {a b} { expr {abs($a - $b) < 0.002} }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set fitted_core [expr {$used / ($target_utilization / 100.0)}]
set fitted_height [expr {sqrt($fitted_core / 2.0) + 2 * $core_margin}]
puts [format "utilization %.2f%% (target %.0f%%); a 2:1 outline at the target is about %.0f x %.0f um" \
    $utilization $target_utilization [expr {2 * $fitted_height}] $fitted_height]
if {$stage eq "floorplan" && abs($utilization - $target_utilization) > 1.0} {
    miss [format "utilization %.2f%% is not within 1 point of %.0f%%" $utilization $target_utilization]
}

# Macros by role
set roles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set place [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
    if {[regexp $vertex_bank_pattern $name -> index]} {
        dict set roles vertex $index $place
    } elseif {[regexp $triangle_bank_pattern $name -> index]} {
        dict set roles triangle $index $place
    } elseif {[regexp $staging_pattern $name -> index]} {
        dict set roles staging $index $place
    } else {
        miss "macro $name has no role"
    }
    lassign $place x0 y0 x1 y1
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
        miss "macro $name lies outside the core"
    }
    # M4 pins on track: origin y on the 48 nm grid of the M4 tracks
    if {[expr {round($y0 * 1000)}] % 48 != 0} { miss "macro $name is off the M4 track grid at y $y0" }
}
foreach {role count} {vertex 16 triangle 4 staging 2} {
    if {![dict exists $roles $role] || [dict size [dict get $roles $role]] != $count} {
        miss "expected $count macros in role $role"
        set roles [dict remove $roles $role]
    }
}

# Staging buffers at the west corners, mirrored with their pins facing east
if {[dict exists $roles staging]} {
    foreach {index corner} {0 north 1 south} {
        lassign [dict get $roles staging $index] x0 y0 x1 y1 orient
        set flush [expr {$corner eq "north" ? [near $y1 $core_y1] : [near $y0 $core_y0]}]
        if {$orient ne "MY" || ![near $x0 $core_x0] || !$flush} {
            miss "staging buffer $index is not mirrored in the $corner-west corner"
        }
    }
}

# Bank pairs: b and b+8 face each other across an 8 um pin channel, pairs k and k+4
# face each other across the spine, triangle pairs are easternmost
if {[dict exists $roles vertex] && [dict exists $roles triangle]} {
    set pairs {}
    for {set k 0} {$k < 4} {incr k} {
        lappend pairs [list north [dict get $roles vertex $k] [dict get $roles vertex [expr {$k + 8}]]]
        lappend pairs [list south [dict get $roles vertex [expr {$k + 4}]] [dict get $roles vertex [expr {$k + 12}]]]
    }
    lappend pairs [list north [dict get $roles triangle 0] [dict get $roles triangle 1]]
    lappend pairs [list south [dict get $roles triangle 2] [dict get $roles triangle 3]]
    set easternmost 0.0
    foreach pair $pairs label {0/8 4/12 1/9 5/13 2/10 6/14 3/11 7/15 t0/t1 t2/t3} {
        lassign $pair row west east
        lassign $west wx0 wy0 wx1 wy1 worient
        lassign $east ex0 ey0 ex1 ey1 eorient
        if {$worient ne "MY" || $eorient ne "R0"} { miss "pair $label is not face to face (MY, R0)" }
        if {![near [expr {$ex0 - $wx1}] $pin_channel]} { miss "pair $label has a [expr {$ex0 - $wx1}] um channel" }
        set flush [expr {$row eq "north" ? [near $wy1 $core_y1] && [near $ey1 $core_y1] : [near $wy0 $core_y0] && [near $ey0 $core_y0]}]
        if {!$flush} { miss "pair $label is not flush with the $row core edge" }
        if {![string match t* $label]} { set easternmost [expr {max($easternmost, $ex1)}] }
    }
    for {set k 0} {$k < 4} {incr k} {
        if {![near [lindex [dict get $roles vertex $k] 0] [lindex [dict get $roles vertex [expr {$k + 4}]] 0]]} {
            miss "banks $k and [expr {$k + 4}] do not face each other across the spine"
        }
    }
    foreach index {0 1 2 3} {
        if {[lindex [dict get $roles triangle $index] 0] < $easternmost} { miss "triangle bank $index is not east of the vertex banks" }
    }
}

# Keep-outs
# No row may enter the halo of a macro, and a blockage must keep the placer out of it.
# Once cells are legal, none may lie there either.
lassign $macro_halo halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
        [expr {max([um [$box xMin]] - $halo_x, $core_x0)}] [expr {max([um [$box yMin]] - $halo_y, $core_y0)}] \
        [expr {min([um [$box xMax]] + $halo_x, $core_x1)}] [expr {min([um [$box yMax]] + $halo_y, $core_y1)}]]
}
proc inside {x0 y0 x1 y1 keepout} {
    lassign $keepout name kx0 ky0 kx1 ky1
    expr {$x1 > $kx0 + 0.001 && $x0 < $kx1 - 0.001 && $y1 > $ky0 + 0.001 && $y0 < $ky1 - 0.001}
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        if {[inside [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $keepout]} {
            miss "row [$row getName] enters the keep-out of [lindex $keepout 0]"
        }
    }
}
foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [um [$box xMin]] <= $kx0 + 0.001 && [um [$box yMin]] <= $ky0 + 0.001 &&
            [um [$box xMax]] >= $kx1 - 0.001 && [um [$box yMax]] >= $ky1 - 0.001} { set covered 1 }
    }
    if {!$covered} { miss "no placement blockage covers the keep-out of $name" }
}
if {$stage eq "legal"} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set entered {}
        foreach keepout $keepouts {
            if {[inside [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $keepout]} {
                lappend entered [lindex $keepout 0]
            }
        }
        if {[llength $entered] && [incr intruders] <= 5} {
            miss "cell [$inst getName] lies in the keep-out of [join $entered {, }]"
        }
    }
    if {$intruders > 5} { miss "[expr {$intruders - 5}] more cells lie in macro keep-outs" }
}

# Pins: side and layer
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { miss "port $name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$x < 0.5 ? "west" : $x > $die_x1 - 0.5 ? "east" : $y > $die_y1 - 0.5 ? "north" : "south"}]
    switch -glob -- $name {
        page_*    { set want [list west $page_layer] }
        cluster_* { set want [list east $cluster_layer] }
        default   { set want [list north $north_layer] }
    }
    if {[list $side $layer] ne $want} { miss "port $name is on the $side edge on $layer, not [join $want { on }]" }
    if {$name eq "clk_core" && abs($x - $die_x1 / 2) > 1.0} { miss "clk_core is at x $x, not at the centre of the north edge" }
}

# Routing layers
set tech [ord::get_db_tech]
set top_layer [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $top_layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel] || $top_signal_layer ne "M7"} {
    miss "signals may route above M7 ($signal_layers)"
}

# Scan chains
if {$stage ne "floorplan"} {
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
    # Next element of a chain: the SI pin or scan_out port on this net or behind its buffers
# and inverters, which repair may add
    proc scan_load {net} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return $bterm }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set next [scan_load [[$inst findITerm Y] getNet]]
                if {$next ne ""} { return $next }
            }
        }
        return ""
    }
    set flops 0
    foreach inst [$block getInsts] { if {[string match $scan_flops [[$inst getMaster] getName]]} { incr flops } }
    set lengths {}
    set chained 0
    for {set index 0} {$index <= $ahb_chain} {incr index} {
        set want [expr {$index < $core_chains ? "clk_core" : "clk_ahb"}]
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { miss "scan_in\[$index\] is missing"; lappend lengths 0; continue }
        set net [$port getNet]
        set length 0
        set end ""
        while {$net ne "NULL"} {
            set next [scan_load $net]
            if {$next eq "" || [string match *dbBTerm* $next]} { set end $next; break }
            incr length
            set root [clock_root [[$next findITerm CLK] getNet]]
            if {$root ne $want} { miss "chain $index holds [$next getName] on $root"; break }
            set net [[$next findITerm QN] getNet]
            if {$length > $flops} { miss "chain $index loops"; break }
        }
        if {$end eq "" || [$end getName] ne "scan_out\[$index\]"} { miss "chain $index does not end at scan_out\[$index\]" }
        lappend lengths $length
        incr chained $length
    }
    puts "scan chains: $lengths"
    if {$chained != $flops} { miss "$chained of $flops scan flops are on chains" }
    # Balance is held among the core chains only: chain 15 takes every clk_ahb flop,
    # which is about a third of a core chain, and no chain may cross clocks.
    set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
    if {[llength $core_lengths] && [tcl::mathfunc::min {*}$core_lengths] > 0} {
        set spread [expr {double([tcl::mathfunc::max {*}$core_lengths]) / [tcl::mathfunc::min {*}$core_lengths] - 1}]
        if {$spread > $chain_balance} { miss [format "core chains differ by %.1f%%, more than %.0f%%" [expr {100 * $spread}] [expr {100 * $chain_balance}]] }
    }
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
