# Writes a copy of a layout database in which RVT logic cells are swapped for their SLVT
# twins until SLVT makes up a given share of the standard cells
# Run from the project root in the layout tool: CASE_DB=IN CASE_OUT=OUT CASE_SHARE=PERCENT ... -exit tests/cases/slvt_swap.tcl
# The flavours share one footprint and pin layout, so the wiring stays sound.

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_db $::env(CASE_DB)
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(ceil($::env(CASE_SHARE) / 100.0 * [llength $cells]))}]

set swapped 0
foreach inst $cells {
    if {$slvt >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr slvt
    incr swapped
}
if {$slvt < $wanted} { puts "slvt-swap: only $slvt of $wanted cells could be SLVT"; exit 1 }

write_db $::env(CASE_OUT)
puts "slvt-swap: $swapped RVT cells made SLVT, $slvt of [llength $cells] standard cells"
