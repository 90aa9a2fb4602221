# Fill and the final views: database, DEF and netlist

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/11_eco.odb

# Fill
# Spacers only, in each threshold flavour: decap cells placed after routing can come
# too close to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# The repair stage's port_nets_kept marks every port's net dont-touch, the supply ports'
# too, and global_connect leaves a dont-touch net alone, so the supplies are freed first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { $net setDoNotTouch 0 }
}
global_connect
check_placement -verbose

# Views
# Written before any extraction, which drops the router's patches.
set final [file dirname $results]/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v
