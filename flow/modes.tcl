# Functional and shift modes at every corner, once the tree stands

set ::clock_tree_built 1
read_sdc -mode func $func_sdc

# Shift
# Sign-off times shift mode too, where the reset ports have removal checks at the
# synchronizers that the functional mode leaves out. The scenes come before the
# constraints, which count port delays from the tree.
set_mode shift
foreach corner $corner_names {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc -mode shift $shift_sdc
set_mode func
