# Timing model and parasitics of the routed block at one corner, in a session of its own

source flow/settings.tcl
if {[info exists ::env(VIEW_THREADS)]} { set threads $::env(VIEW_THREADS) }
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_OUT)
set corners [list $corner]
source flow/corners.tcl
read_db $::env(VIEW_DB)
source flow/rc.tcl
file mkdir $views

# Parasitics
# The timer sees the extracted wires only once the SPEF is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# Constraints without port drivers
# The top puts its own drivers in front of the block, so the views must not carry ours.
# The clock port's driver alone moves every arrival by 13 ps at FF, and the model would
# count it into every arc.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
