# Branches of the core clock tree, by the place of the sink's cell
# The bank rows take the east half north and south of the spine; the centre band runs
# from the staging buffers to the first bank pair. Shared by flow/clock_skew.tcl and the
# clock tree check, so that both judge an SRAM clock pin against the same flops.

proc clock_branch {clock cell} {
    if {$clock eq "clk_ahb"} { return ahb }
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$x < 38.0} { return west }
    if {$x < 115.0} { return centre }
    if {$y > 98.0} { return north }
    if {$y < 36.0} { return south }
    return spine
}
