# Writes a copy of a routed database with a chain of delay cells in front of one pin
# Run from the project root in the layout tool:
# CASE_DB=IN CASE_OUT=OUT CASE_PIN=INSTANCE/PIN CASE_CELLS=N [CASE_MASTER=CELL] ... -exit tests/cases/delay_insert.tcl

source flow/settings.tcl
if {[info exists ::env(CHECK_THREADS)]} { set threads $::env(CHECK_THREADS) }
source flow/corners.tcl
read_db $::env(CASE_DB)
source flow/rc.tcl
set block [ord::get_db_block]

set master_name [expr {[info exists ::env(CASE_MASTER)] ? $::env(CASE_MASTER) : "HB1xp67_ASAP7_75t_R"}]
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} { puts "delay-insert: no cell $master_name"; exit 1 }
set target $::env(CASE_PIN)
set split [string last / $target]
set inst [$block findInst [string range $target 0 [expr {$split - 1}]]]
if {$inst eq "NULL"} { puts "delay-insert: no instance in $target"; exit 1 }
set iterm [$inst findITerm [string range $target [expr {$split + 1}] end]]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { puts "delay-insert: no connected pin $target"; exit 1 }

# The fill leaves no free site, so it goes, and the checks do not count it.
foreach filler [$block getInsts] {
    if {[[$filler getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $filler }
}

# Chain
# Extraction refuses a layout with opens or overlaps, so the new cells are legalized
# and their nets routed like any other edit.
global_route -start_incremental
set net [$iterm getNet]
$iterm disconnect
lassign [$inst getLocation] x y
for {set index 0} {$index < $::env(CASE_CELLS)} {incr index} {
    set cell [odb::dbInst_create $block $master case_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block case_delay_net_$index]
    [$cell findITerm Y] connect $net
}
$iterm connect $net
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing -verbose 0

write_db $::env(CASE_OUT)
puts "delay-insert: $::env(CASE_CELLS) $master_name in front of $target"
