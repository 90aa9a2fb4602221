# Congestion of the placed design by a trial global route, which is not kept

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/7_detail_place.odb
source flow/rc.tcl

set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/7_congestion.rpt
