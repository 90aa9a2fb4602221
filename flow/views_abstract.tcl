# Abstract and netlist of the routed block

source flow/settings.tcl
if {[info exists ::env(VIEW_THREADS)]} { set threads $::env(VIEW_THREADS) }
source flow/libraries.tcl
read_db $::env(VIEW_DB)
set views $::env(VIEW_OUT)
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog $views/$top.v
