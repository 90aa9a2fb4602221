# Hand-off views of the routed block at one corner: timing model, parasitics, and at the
# slow corner the abstract. One corner a session, since with several loaded the fast
# view takes the slow corner's clock-to-output and hides hold at the top.

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db [file dirname $results]/final/$top.odb
source flow/rc.tcl
set views [file dirname $results]/views
file mkdir $views

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef

# Constraints without port drivers
# The top puts its own drivers in front of the block, so the views must not carry ours.
# The models written here came out the same with and without them, but the session's
# own timing changes (the clock port's driver alone moves every arrival by 13 ps at FF).
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog $views/$top.v
}
