# Detailed placement and the placed views

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/6_repair.odb
source flow/rc.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/7_detail_place.odb
write_def $results/7_detail_place.def
write_verilog $results/7_detail_place.v
