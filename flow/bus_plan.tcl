# Bus stations: a fence for each station of the bus plan, before global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Bank field from the placed macros
source flow/bank_field.tcl
set rows [bank_rows $block]
set channels {}
foreach row {north south} {
    foreach pair [bank_pairs [dict get $rows $row]] {
        lassign $pair west east
        set plain [string map {\\ {}} [[lindex $west 0] getName]]
        set kind [expr {[regexp $vertex_bank_pattern $plain] ? "vertex" : "triangle"}]
        lappend channels [list [microns [lindex $west 3]] [microns [lindex $east 1]] $kind $row]
    }
}
if {[llength $channels] != 10} { error "bus plan: expected 10 pin channels, found [llength $channels]" }
lassign [lmap edge [spine_edges $rows] { microns $edge }] spine_south spine_north
set field_west [microns [lindex [dict get $rows north] 0 1]]
set field_east [microns [tcl::mathfunc::max {*}[lmap bank [dict get $rows north] { lindex $bank 3 }]]]
lassign $macro_halo halo_x halo_y
set spine_south [expr {$spine_south + $halo_y}]
set spine_north [expr {$spine_north - $halo_y}]

# Column centres along the field, west to east
set centres {}
foreach channel $channels {
    lassign $channel x0 x1 kind row
    if {$row eq "north"} { lappend centres [expr {($x0 + $x1) / 2}] }
}
set centres [lsort -real $centres]

# Members and their area
proc station_members {pattern} {
    set members {}
    foreach inst [$::block getInsts] {
        if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} { lappend members $inst }
    }
    return $members
}
proc cell_area {members} {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Room left to cells in a box: the channel mouths are kept free of cells, so their
# width does not count.
proc free_width {x0 x1} {
    set width [expr {$x1 - $x0}]
    foreach channel $::channels {
        lassign $channel c0 c1 kind row
        if {$row ne "north"} continue
        set width [expr {$width - max(0.0, min($x1, $c1) - max($x0, $c0))}]
    }
    return $width
}

# Height of a box, in whole rows, for its share of a station's area at the station density
proc box_height {area x0 x1 {at_mouths 0}} {
    set width [expr {$at_mouths ? [free_width $x0 $x1] : $x1 - $x0}]
    set rows [expr {int(ceil($area / $::station_density / $width / $::row_height))}]
    return [expr {$rows * $::row_height}]
}

# Nearest row edge, or the next one down or up
proc snap_row {y {way round}} {
    set origin [microns [[$::block getCoreArea] yMin]]
    set rows [expr {($y - $origin) / $::row_height}]
    set rows [expr {$way eq "down" ? floor($rows + 1e-6) : $way eq "up" ? ceil($rows - 1e-6) : round($rows)}]
    return [expr {$origin + $rows * $::row_height}]
}

# Fence of a station: name, members and boxes {x0 y0 x1 y1 ...} in um
proc fence {name members boxes} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach {x0 y0 x1 y1} $boxes {
        odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
        $region addInst $inst
    }
    puts [format "bus plan: %-15s %4d cells %6.1f um2 in %s" $name [llength $members] [cell_area $members] \
        [join [lmap {x0 y0 x1 y1} $boxes { format "(%.2f %.2f)-(%.2f %.2f)" $x0 $y0 $x1 $y1 }] ", "]]
}

set members {}
foreach {station pattern} $bus_stations {
    set found [station_members $pattern]
    if {![llength $found]} { error "bus plan: station $station matches no instance ($pattern)" }
    dict set members $station $found
}

# Bank-side registers (E8)
# One band under each row of vertex banks, from the first vertex column to the last, so
# that each slot's register lies at the mouth of its own pair's channel.
set vertex_east [expr {[lindex $centres 3] + ([lindex $centres 1] - [lindex $centres 0]) / 2}]
set bank_side_area [expr {[cell_area [dict get $members bank_side]] / 2}]
set bank_side_height [box_height $bank_side_area $field_west $vertex_east 1]
set north_top [snap_row $spine_north down]
set south_bottom [snap_row $spine_south up]
fence bank_side [dict get $members bank_side] [list \
    $field_west [expr {$north_top - $bank_side_height}] $vertex_east $north_top \
    $field_west $south_bottom $vertex_east [expr {$south_bottom + $bank_side_height}]]

# Bank-side capture (R1)
# Output item k reads the pairs of column k, north and south, so the capture runs along
# the middle of the spine, as far from every north mouth as from every south one.
set spine_middle [expr {($spine_south + $spine_north) / 2}]
set capture_height [box_height [cell_area [dict get $members bank_capture]] $field_west $field_east]
set capture_south [snap_row [expr {$spine_middle - $capture_height / 2}]]
set capture_north [expr {$capture_south + $capture_height}]
fence bank_capture [dict get $members bank_capture] [list $field_west $capture_south $field_east $capture_north]

# Vertex station (E7)
# Mid-field over the vertex columns, north of the capture, so that each slot can sit
# in its own column on the way to the bank-side bands.
set vertex_west [lindex $centres 0]
set vertex_station_east [lindex $centres 3]
set vertex_height [box_height [cell_area [dict get $members vertex_station]] $vertex_west $vertex_station_east]
fence vertex_station [dict get $members vertex_station] [list \
    $vertex_west $capture_north $vertex_station_east [expr {$capture_north + $vertex_height}]]

# Index station
# Half-way from the index decoder at the west end of the spine to the packer beside the
# triangle banks, north of the vertex station.
set index_west [lindex $centres 1]
set index_east [lindex $centres 3]
set index_south [expr {$capture_north + $vertex_height}]
set index_height [box_height [cell_area [dict get $members index_station]] $index_west $index_east]
fence index_station [dict get $members index_station] [list \
    $index_west $index_south $index_east [expr {$index_south + $index_height}]]

# Spine station (R3)
# Between the bank select in the middle of the field and the output buffer by the
# cluster pins, south of the capture.
set spine_west [lindex $centres 3]
set spine_height [box_height [cell_area [dict get $members spine_station]] $spine_west $field_east]
fence spine_station [dict get $members spine_station] [list \
    $spine_west [expr {$capture_south - $spine_height}] $field_east $capture_south]
