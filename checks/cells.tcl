# Threshold flavours of the standard cells on a layout database
# Run from the project root: CHECK_DB=FILE CHECK_OUT=FOLDER

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_db $::env(CHECK_DB)
set limit 35.0

file mkdir $::env(CHECK_OUT)
set report [open $::env(CHECK_OUT)/cells.txt w]
puts $report "cells: $::env(CHECK_DB)"
proc say {text} { puts $text; puts $::report $text }
set misses 0
proc miss {text} { say "MISS $text"; incr ::misses }

# Count
# Fill, decap, tap, end cap and antenna cells carry no logic and are counted apart.
# Macros are left out.
set logic {}
set physical {}
set unknown 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        if {[incr unknown] <= 5} { miss "[$inst getName] ([$master getName]) has no threshold flavour" }
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        dict incr physical $flavor
    } else {
        dict incr logic $flavor
    }
}
if {$unknown > 5} { miss "[expr {$unknown - 5}] more cells have no threshold flavour" }

proc flavor_count {counts flavor} { expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0} }
set cells [tcl::mathop::+ 0 {*}[dict values $logic]]
set all [expr {$cells + [tcl::mathop::+ 0 {*}[dict values $physical]]}]
if {!$cells} {
    miss "no standard cells in $::env(CHECK_DB)"
    say "CELLS FAIL: $misses misses"
    exit 1
}
set share [expr {100.0 * [flavor_count $logic SL] / $cells}]
set share_all [expr {100.0 * ([flavor_count $logic SL] + [flavor_count $physical SL]) / $all}]

say [format "cells: %d standard cells (LVT %d, RVT %d, SLVT %d)" $cells \
    [flavor_count $logic L] [flavor_count $logic R] [flavor_count $logic SL]]
say [format "cells: %d fill, tap and other physical cells (LVT %d, RVT %d, SLVT %d)" [expr {$all - $cells}] \
    [flavor_count $physical L] [flavor_count $physical R] [flavor_count $physical SL]]
say [format "cells: SLVT %.1f%% of standard cells (limit %.0f%%), %.1f%% with the physical cells" $share $limit $share_all]
if {$share > $limit} { miss [format "SLVT share %.1f%% is over %.0f%%" $share $limit] }

if {$misses} {
    say "CELLS FAIL: $misses misses"
    close $report
    exit 1
}
say "CELLS PASS"
close $report
