# Writes a copy of a layout database in which every instance whose name starts with one
# prefix takes another
# Run from the project root in the layout tool: CASE_DB=IN CASE_OUT=OUT CASE_FROM=PREFIX CASE_TO=PREFIX ... -exit tests/cases/rename_instances.tcl

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_db $::env(CASE_DB)

set from $::env(CASE_FROM)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $from $name] != 0} continue
    $inst rename $::env(CASE_TO)[string range $name [string length $from] end]
    incr renamed
}
if {!$renamed} { puts "rename-instances: nothing starts with $from"; exit 1 }

write_db $::env(CASE_OUT)
puts "rename-instances: $renamed instances from $from to $::env(CASE_TO)"
