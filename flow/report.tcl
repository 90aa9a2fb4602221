# Timing and size of the placed design at the slow corner, one mode a session

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/7_detail_place.odb
source flow/rc.tcl
set block [ord::get_db_block]

set mode $::env(FLOW_MODE)
read_sdc [set ${mode}_sdc]
estimate_parasitics -placement

set file $reports/7_timing_$mode.rpt
report_worst_slack -max -digits 1 > $file
report_wns -digits 1 >> $file
report_tns -digits 1 >> $file
report_checks -path_delay max -format end -endpoint_count 10 >> $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# Size
if {$mode eq "func"} {
    set logic 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    # scan_en tree: buffers and inverters, and the largest fanout of one of its nets
    set buffers 0
    set widest 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set widest [expr {max($widest, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }

    set file [open $reports/7_size.rpt w]
    puts $file [format "cells %d, SLVT %.1f%%" $logic [expr {100.0 * $slvt / $logic}]]
    puts $file "scan_en tree: $buffers buffers and inverters, at most $widest pins on one net"
    close $file
    report_design_area >> $reports/7_size.rpt
}
