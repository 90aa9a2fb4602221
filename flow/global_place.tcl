# Global placement, timing driven, before the chains are stitched

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/3_power_grid.odb
set ::scan_held 0
read_sdc $func_sdc
source flow/rc.tcl
set_dont_use $dont_use
source flow/bus_plan.tcl

# The placer makes room for routes until their demand meets its target, since global
# routing keeps a fifth of the tracks for detailed routing. Aimed at four fifths, it
# left 3 gcell edges over after repair where the full count left 13.
global_placement -timing_driven -routability_driven -density $place_density -routability_target_rc_metric $routability_target

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/4_global_place.odb
write_def $results/4_global_place.def
