# Writes a copy of a layout database in which every cell of one bus station is moved
# by a distance in y, out of the station's fence
# Run from the project root in the layout tool: CASE_DB=IN CASE_OUT=OUT CASE_STATION=NAME CASE_SHIFT=UM ... -exit tests/cases/bus_plan_station_moved.tcl

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set station $::env(CASE_STATION)
if {![dict exists $bus_stations $station]} { puts "station-moved: no station $station in flow/settings.tcl"; exit 1 }
set pattern [dict get $bus_stations $station]
set shift [expr {round($::env(CASE_SHIFT) * [$block getDbUnitsPerMicron])}]

# Cells stay placed, so only their place changes, and none of the wires.
set moved 0
foreach inst [$block getInsts] {
    if {![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $shift}]
    incr moved
}
if {!$moved} { puts "station-moved: $station matches no instance"; exit 1 }

write_db $::env(CASE_OUT)
puts "station-moved: $moved cells of $station moved by $::env(CASE_SHIFT) um"
