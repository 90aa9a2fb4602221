# Global placement, timing driven, before the chains are stitched

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/3_power_grid.odb
set ::scan_held 0
read_sdc $func_sdc
source flow/rc.tcl
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/4_global_place.odb
write_def $results/4_global_place.def
