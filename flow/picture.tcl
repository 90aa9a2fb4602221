# Picture of a stage from its DEF, in OpenROAD since the layout tool draws none

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeregfile_128x64 fakeram7_64x256} { read_lef $platform/lef/$master.lef }
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, and display controls need the GUI, so the picture
# is drawn without supply wires.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { $net destroySWires }
}

# Part of the die, x0 y0 x1 y1 in um
set options {}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA) -resolution 0.01
} else {
    lappend options -resolution 0.1
}
# Congestion estimate over the cells
if {[info exists ::env(PICTURE_HEATMAP)]} {
    gui::set_heatmap $::env(PICTURE_HEATMAP) ShowLegend 1
    lappend options -display_option [list "Heat Maps/Estimated Congestion ($::env(PICTURE_HEATMAP))" true]
}
save_image {*}$options $::env(PICTURE_PNG)
