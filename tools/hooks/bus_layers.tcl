# Layer pairs of the bus plan for flow/bus_layers.tcl, with laypnr's set_net_routing.
# The global router keeps each net to its pair, and detailed routing follows its guides;
# ways into pins may leave the pair.
foreach {bus layers nets} $bus_nets {
    set_net_routing -layers $layers $nets
}
