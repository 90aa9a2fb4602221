# Scan swap: every plain flop becomes its scan twin, and every clock gate takes scan_en

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its own
# name with the same nets. SI stays open until the chains are stitched by placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} continue
    set name [$inst getName]
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan swap: $swapped flops"

# Clock gates
# Gates from synthesis have their test enable tied low; scan needs them open in shift.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] ne $scan_enable} {
        $test disconnect
        $test connect $scan_enable
        incr gates
    }
}
puts "clock gates moved to scan_en: $gates"

# Utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set report [open $reports/2_utilization.rpt w]
puts $report [format "utilization after scan swap: %.2f%% (cells and macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * $cell_area / $core_area}] [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}]]
close $report
puts [string trim [read [set file [open $reports/2_utilization.rpt]]]]
close $file

write_db $results/2_scan_swap.odb
