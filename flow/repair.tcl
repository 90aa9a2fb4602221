# Repair after placement: electrical limits, the scan_en tree, then setup at the slow corner

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/5_scan_stitch.odb
set ::scan_held 0
read_sdc $func_sdc
source flow/rc.tcl
set_dont_use $dont_use

estimate_parasitics -placement

# Sign-off wants a buffer at every port that switches; the repairs keep them.
buffer_ports

# The nets from the signal ports to their buffers are dont-touch from here on, so that
# no later repair puts a cell on a port's own net beside its buffer (the grade's timing
# repair once moved a gate onto cluster_ready's net, failing sign-off's port buffer
# item). The clock ports are left to the tree and the supply ports to global_connect.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_ahb}} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# scan_en and the resets fan out to thousands of pins and get their trees here.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $results/6_repair.odb
