# Bus layers: the layer pair of each bus of the bus plan, before global routing

set block [ord::get_db_block]

source flow/bus_nets.tcl

set bus_nets {}
foreach {bus layers drivers} $bus_layer_plan {
    if {$bus in $bus_layers_left} continue
    set nets [bus_nets $drivers]
    if {![llength $nets]} { error "bus layers: $bus has no nets ($drivers)" }
    lappend bus_nets $bus $layers $nets
    puts [format "bus layers: %-20s %s on %5d nets" $bus $layers [llength $nets]]
}

# Clock nets
# The tree is built on estimates of M5 wire, and set_routing_layers holds only the nets
# between clock cells to clock_layers. With clock_net_layers set, the leaf nets to the
# registers are held there too: on run grade-so-2 47% of the clock wire lay on M2 and
# M3, where it took tracks in the crowded gcells at the mouth of the page pins.
if {[info exists clock_net_layers]} {
    set clock_nets [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]} }]
    lappend bus_nets clock $clock_net_layers $clock_nets
    puts [format "bus layers: %-20s %s on %5d nets" clock $clock_net_layers [llength $clock_nets]]
}

# The layer pairs are given with the layout tool's own command, from its hook.
if {![info exists ::env(BUS_LAYERS)]} { error "bus layers: BUS_LAYERS names no hook" }
source $::env(BUS_LAYERS)
