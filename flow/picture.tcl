# DEF and picture of a placed stage, in OpenROAD since the layout tool draws none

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

save_image -resolution 0.1 $::env(PICTURE_PNG)
