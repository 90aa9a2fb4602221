# Geometry shared by the layout stages that place cells by script

# Centre of an instance's or a pin's box, in database units
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance between two points, in the points' units
proc distance {from to} { expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])} }
