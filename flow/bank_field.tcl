# Bank field: the register file banks by row and pair, and the spine between the rows
# Shared by the station fences before placement and the tie fences before global routing.

# Banks of each row as {instance xMin yMin xMax yMax}, in x order, in database units
proc bank_rows {block} {
    set middle [[$block getDieArea] yCenter]
    set rows {north {} south {}}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        set box [$inst getBBox]
        set row [expr {[$box yMin] > $middle ? "north" : "south"}]
        dict lappend rows $row [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict map {row banks} $rows { lsort -integer -index 1 $banks }
}

# Banks face each other across a pin channel, so a row's pairs are its banks taken two
# at a time in x order.
proc bank_pairs {banks} {
    set pairs {}
    foreach {west east} $banks { lappend pairs [list $west $east] }
    return $pairs
}

# The spine lies between the south row's top edge and the north row's bottom edge
proc spine_edges {rows} {
    list [tcl::mathfunc::max {*}[lmap bank [dict get $rows south] { lindex $bank 4 }]] \
        [tcl::mathfunc::min {*}[lmap bank [dict get $rows north] { lindex $bank 2 }]]
}
