# Fill and the final views: database, DEF and netlist

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/11_eco.odb

# Fill
# Spacers only, in each threshold flavour: decap cells placed after routing can come
# too close to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

global_connect
check_placement -verbose

# Views
# Written before any extraction, which drops the router's patches.
set final [file dirname $results]/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v
