# Bus plan on the routed database: station fences, layer pairs and macro channels
# Run from the project root: CHECK_DB=FILE CHECK_OUT=FOLDER

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

file mkdir $::env(CHECK_OUT)
set report [open $::env(CHECK_OUT)/bus_plan.txt w]
puts $report "bus-plan: $::env(CHECK_DB)"
proc say {text} { puts $text; puts $::report $text }
set misses 0
proc miss {text} { say "MISS $text"; incr ::misses }

# Share of a bus's routed wire that must lie on its layers
# Held to its layers, a bus leaves them only on the way into its pins, which took under
# 5% of any bus's wire. Left to the router, no bus had more than 62% on its layers.
# The bar lies between the two.
set layer_share 0.90

# Length of wire of one bus inside a pin channel that counts as crossing it. The
# router may clip a channel's corner with a few hundred nanometres of wire.
set channel_length 1.0

# A wire lies in a channel when it stays between the channel's banks, give or take the
# 100 nm by which wires reach into a bank's pins. A wire that spans a whole pair on M6
# or M7 passes over the banks and is not counted in the channel.
set pin_reach [expr {round(0.1 * $dbu)}]

# Pair channels each bus is meant to cross
set channel_plan {
    {page input}        none
    {staging read data} none
    {head beat}         none
    {vertex lanes}      none
    {index lanes}       none
    {vertex bus}        vertex
    {index bus}         triangle
    {bank read data}    all
    {output beat}       none
}

# Stages behind the bus's layer plan whose nets also belong to the bus: the bank-side
# registers and the packer, which write the banks through the channels
set last_hops {
    {vertex bus} {instance {^u_rob\.vertex_(write|section)}}
    {index bus}  {instance {^u_rob\.u_packer\.}}
}

# Bank field
# The channels are the gaps between the banks of each pair, over the banks' height.
set die_middle [[$block getDieArea] yCenter]
set rows {north {} south {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set kind [expr {[regexp $vertex_bank_pattern [string map {\\ {}} [$inst getName]]] ? "vertex" : "triangle"}]
    dict lappend rows [expr {[$box yMin] > $die_middle ? "north" : "south"}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind]
}
set channels {}
foreach row {north south} {
    set banks [lsort -integer -index 0 [dict get $rows $row]]
    set column 0
    foreach {west east} $banks {
        lassign $west x0 y0 x1 y1 kind
        if {$kind ne [lindex $east 4]} { miss "pair $column $row holds a $kind bank and a [lindex $east 4] bank" }
        lappend channels [list "$kind pair $column $row" $kind $x1 $y0 [lindex $east 0] $y1]
        incr column
    }
}
if {[llength $channels] != 10} { miss "found [llength $channels] pin channels in place of 10" }
set spine_west [expr {[lindex [lsort -integer -index 0 [dict get $rows north]] 0 0] - round([lindex $macro_halo 0] * $dbu)}]
set spine_south [tcl::mathfunc::max {*}[lmap bank [dict get $rows south] { lindex $bank 3 }]]
set spine_north [tcl::mathfunc::min {*}[lmap bank [dict get $rows north] { lindex $bank 1 }]]
say [format "bus-plan spine: x from %.2f, y %.2f to %.2f um" [microns $spine_west] [microns $spine_south] [microns $spine_north]]

# Stations
# Every member must lie inside a box of its station's fence, and every box between
# the bank rows, east of the centre logic.
foreach {station pattern} $bus_stations {
    set members [lmap inst [$block getInsts] {
        expr {[regexp -- $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
    }]
    if {![llength $members]} { miss "station $station matches nothing ($pattern)"; continue }
    set region [$block findRegion $station]
    if {$region eq "NULL"} { miss "station $station has no fence"; continue }
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $spine_west || $y0 < $spine_south || $y1 > $spine_north} {
            miss [format "station %s: fence box (%.2f %.2f)-(%.2f %.2f) leaves the spine" $station \
                [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
    }
    set outside {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set placed [$inst getBBox]
        set sum_x [expr {$sum_x + [microns [$placed xCenter]]}]
        set sum_y [expr {$sum_y + [microns [$placed yCenter]]}]
        set inside 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$placed xMin] >= $x0 && [$placed xMax] <= $x1 && [$placed yMin] >= $y0 && [$placed yMax] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} { lappend outside [$inst getName] }
    }
    set count [llength $members]
    say [format "bus-plan station %s: %d cells, %d outside, centre (%.1f %.1f), fence %s" $station $count \
        [llength $outside] [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
        [join [lmap box $boxes { format "(%.2f %.2f)-(%.2f %.2f)" {*}[lmap v $box { microns $v }] }] ", "]]
    if {[llength $outside]} {
        miss "station $station: [llength $outside] of $count cells outside its fence, first [lindex $outside 0]"
    }
}

# Bus nets
# The nets that the driving stages' outputs drive, followed through buffers and
# inverters
proc traced_nets {drivers} {
    set queue {}
    foreach {kind pattern} $drivers {
        if {$kind eq "port"} {
            foreach bterm [$::block getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [regexp -- $pattern [$bterm getName]]} { lappend queue [$bterm getNet] }
            }
        } else {
            foreach inst [$::block getInsts] {
                if {![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} continue
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { lappend queue [$iterm getNet] }
                }
            }
        }
    }
    set nets {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUFx|INVx|HB[1-4]x)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return [dict values $nets]
}

# Routed length of a set of nets by layer, and inside each channel
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc wire_lengths {nets} {
    set layers {}
    set inside {}
    set unrouted 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
            continue
        }
        $::walker begin $wire
        while {[$::walker next $::shape]} {
            if {![$::shape isSegment]} continue
            set layer [[$::shape getTechLayer] getName]
            set length [$::shape getLength]
            dict incr layers $layer $length
            set x0 [$::shape xMin]
            set y0 [$::shape yMin]
            set x1 [$::shape xMax]
            set y1 [$::shape yMax]
            foreach channel $::channels {
                lassign $channel name kind c0 d0 c1 d1
                if {$x0 < $c0 - $::pin_reach || $x1 > $c1 + $::pin_reach} continue
                set dy [expr {min($y1, $d1) - max($y0, $d0)}]
                if {$dy > 0} { dict incr inside $name [expr {max($x1 - $x0, $dy)}] }
            }
        }
    }
    return [list $layers $inside $unrouted]
}

proc layer_range {pair} {
    lassign [split $pair -] low high
    set tech [ord::get_db_tech]
    set from [[$tech findLayer $low] getRoutingLevel]
    set to [[$tech findLayer $high] getRoutingLevel]
    return [lmap layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        expr {$level >= $from && $level <= $to ? [$layer getName] : [continue]}
    }]
}

# Buses
set plans {}
foreach {bus pair drivers} $bus_layer_plan {
    if {![dict exists $channel_plan $bus]} { miss "bus $bus has a layer pair but no channel plan" }
    dict set plans $bus [list $pair $drivers]
}
foreach {bus expected} $channel_plan {
    if {![dict exists $plans $bus]} { miss "bus $bus has no layer pair in flow/settings.tcl"; continue }
    lassign [dict get $plans $bus] pair drivers
    set nets [traced_nets $drivers]
    if {![llength $nets]} { miss "bus $bus: its drivers match no net ($drivers)"; continue }

    # Layer pair
    lassign [wire_lengths $nets] by_layer inside unrouted
    set total 0
    set on_pair 0
    set planned [layer_range $pair]
    foreach {layer length} $by_layer {
        incr total $length
        if {$layer in $planned} { incr on_pair $length }
    }
    if {$unrouted} { miss "bus $bus: $unrouted nets have no routed wire" }
    if {!$total} { miss "bus $bus: no routed wire on [llength $nets] nets"; continue }
    set share [expr {double($on_pair) / $total}]
    set spread [join [lmap layer [lsort [dict keys $by_layer]] {
        format "%s %.0f%%" $layer [expr {100.0 * [dict get $by_layer $layer] / $total}]
    }] ", "]
    set held [expr {$bus in $bus_layers_left ? "left to the router" : "held"}]
    say [format "bus-plan %s: %d nets, %.0f um, %.1f%% on %s, %s (%s)" $bus [llength $nets] [microns $total] \
        [expr {100 * $share}] $pair $held $spread]
    if {$held eq "held" && $share < $layer_share} {
        miss [format "bus %s: %.1f%% of its wire on %s, under %.0f%%" $bus [expr {100 * $share}] $pair [expr {100 * $layer_share}]]
    }

    # Channels, with the last hop into the banks
    if {[dict exists $last_hops $bus]} {
        lassign [wire_lengths [traced_nets [dict get $last_hops $bus]]] -> last_inside
        foreach {name length} $last_inside { dict incr inside $name $length }
    }
    set crossed {}
    foreach channel $channels {
        set name [lindex $channel 0]
        if {[dict exists $inside $name] && [microns [dict get $inside $name]] >= $channel_length} { lappend crossed $name }
    }
    set wanted [lmap channel $channels {
        set kind [lindex $channel 1]
        expr {$expected eq "all" || $expected eq $kind ? [lindex $channel 0] : [continue]}
    }]
    say "bus-plan $bus crosses [expr {[llength $crossed] ? [join $crossed {, }] : {no channel}}]"
    foreach name $wanted {
        if {$name ni $crossed} { miss "bus $bus: no wire in the $name channel" }
    }
    foreach name $crossed {
        if {$name ni $wanted} {
            miss [format "bus %s: %.1f um in the %s channel, which it is not planned to cross" $bus [microns [dict get $inside $name]] $name]
        }
    }
}

if {$misses} {
    say "BUS PLAN FAIL: $misses misses"
    close $report
    exit 1
}
say "BUS PLAN PASS"
close $report
