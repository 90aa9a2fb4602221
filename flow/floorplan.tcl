# Floorplan: outline, macros, pins and keep-outs

source flow/settings.tcl
source flow/libraries.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $top
set ::scan_held 0
read_sdc $func_sdc

# Outline
set rows [expr {int(($die_height - 2 * $core_margin) / $row_height) / $row_multiple * $row_multiple}]
set sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set core_right [expr {$core_margin + $sites * $site_width}]
set core_top [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Macros by role
set vertex_banks {}
set triangle_banks {}
set staging_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[regexp $vertex_bank_pattern $plain -> index]} {
        dict set vertex_banks $index $name
    } elseif {[regexp $triangle_bank_pattern $plain -> index]} {
        dict set triangle_banks $index $name
    } elseif {[regexp $staging_pattern $plain -> index]} {
        dict set staging_buffers $index $name
    } else {
        error "macro $name matches no role in flow/settings.tcl"
    }
}
if {[dict size $vertex_banks] != 16 || [dict size $triangle_banks] != 4 || [dict size $staging_buffers] != 2} {
    error "expected 16 vertex banks, 4 triangle banks and 2 staging buffers, found\
        [dict size $vertex_banks], [dict size $triangle_banks] and [dict size $staging_buffers]"
}

# Staging buffers
# Flush with the west corners and mirrored, so their pins face the centre.
set staging_height 46.8
place_macro -macro_name [dict get $staging_buffers 0] -orientation MY -exact \
    -location [list $core_margin [expr {$core_top - $staging_height}]]
place_macro -macro_name [dict get $staging_buffers 1] -orientation MY -exact \
    -location [list $core_margin $core_margin]

# Bank field
# Pairs share a pin channel. Vertex banks b and b+8 share bus slot b and one pair, pairs
# k and k+4 face each other across the spine because they feed output slot k, and the
# triangle pairs are the easternmost.
set bank_width 8.36
set bank_height 33.6
set pair_width [expr {2 * $bank_width + $pin_channel}]
set field_west [expr {$core_right - 5 * $pair_width - 4 * $pair_gap}]
set north_y [expr {$core_top - $bank_height}]
set south_y $core_margin
set pairs {}
for {set k 0} {$k < 4} {incr k} {
    lappend pairs [list $north_y [dict get $vertex_banks $k] [dict get $vertex_banks [expr {$k + 8}]]]
    lappend pairs [list $south_y [dict get $vertex_banks [expr {$k + 4}]] [dict get $vertex_banks [expr {$k + 12}]]]
}
lappend pairs [list $north_y [dict get $triangle_banks 0] [dict get $triangle_banks 1]]
lappend pairs [list $south_y [dict get $triangle_banks 2] [dict get $triangle_banks 3]]
set channels {}
foreach pair $pairs column {0 0 1 1 2 2 3 3 4 4} {
    lassign $pair y west east
    set x [expr {$field_west + $column * ($pair_width + $pair_gap)}]
    place_macro -macro_name $west -orientation MY -exact -location [list $x $y]
    place_macro -macro_name $east -orientation R0 -exact -location [list [expr {$x + $bank_width + $pin_channel}] $y]
    lappend channels [list [expr {$x + $bank_width}] $y [expr {$x + $bank_width + $pin_channel}] [expr {$y + $bank_height}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep-outs
# Rows stop at the halo around each macro, so the pin channels and the gaps between
# pairs carry wires only; the placer is kept out of them from the start.
lassign $macro_halo halo_x halo_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max([microns [$box xMin]] - $halo_x, $core_margin)}] [expr {max([microns [$box yMin]] - $halo_y, $core_margin)}] \
        [expr {min([microns [$box xMax]] + $halo_x, $core_right)}] [expr {min([microns [$box yMax]] + $halo_y, $core_top)}]]
}

# Channel mouths
# Each pin channel carries about 400 pin escapes into the spine, so the placer is kept
# out of its mouth; repair and legalization may still use it.
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$y0 > $die_height / 2} {
        create_blockage -soft -region [list $x0 [expr {$y0 - $channel_mouth_depth}] $x1 $y0]
    } else {
        create_blockage -soft -region [list $x0 $y1 $x1 [expr {$y1 + $channel_mouth_depth}]]
    }
}

# Pins
# A block that takes another's place keeps its pins exactly: each pin's shape is read
# from the pin file, and the pin placer is not run.
if {[info exists pin_file]} {
    set dbu [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set placed {}
    set input [open $pin_file]
    while {[gets $input line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pin file $pin_file: no port $name" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        $bpin setPlacementStatus PLACED
        dict set placed $name 1
    }
    close $input
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
            error "pin file $pin_file: no shape for port [$bterm getName]"
        }
    }
} else {
    set west_pins {}
    set east_pins {}
    set north_pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -glob -- $name {
            page_*    { lappend west_pins $name }
            cluster_* { lappend east_pins $name }
            clk_core  {}
            default   { lappend north_pins $name }
        }
    }
    set page_low [expr {$core_margin + $staging_height + 1.0}]
    set page_high [expr {$core_top - $staging_height - 1.0}]
    set spine_low [expr {$south_y + $bank_height + 1.0}]
    set spine_high [expr {$north_y - 1.0}]
    set_io_pin_constraint -pin_names $west_pins -region left:$page_low-$page_high
    set_io_pin_constraint -pin_names $east_pins -region right:$spine_low-$spine_high
    set_io_pin_constraint -pin_names $north_pins -region top:[join $north_span -]
    place_pin -pin_name clk_core -layer $north_layer -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
    place_pins -hor_layers $page_layer -ver_layers $north_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
        -exclude bottom:* -exclude left:0-$page_low -exclude left:$page_high-$die_height \
        -exclude right:0-$spine_low -exclude right:$spine_high-$die_height
}

write_db $results/1_floorplan.odb
report_design_area
