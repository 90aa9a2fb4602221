# Detailed routing on M2 to M7

source flow/settings.tcl
source flow/corners.tcl
read_db $results/9_global_route.odb
source flow/rc.tcl
set ::scan_held 0
source flow/modes.tcl

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/10_route_drc.rpt -verbose 1

write_db $results/10_detail_route.odb
