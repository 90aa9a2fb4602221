# Taps and power grid

source flow/settings.tcl
source flow/libraries.tcl
read_db $results/2_scan_swap.odb
source flow/rc.tcl

# Taps
# Rows left in the pin channels and between pairs would be too short for a tap, so
# the row halo removes them and those areas carry wires only.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, M5 and M6 straps over rows and macros, M7 straps down from the
# M8 and M9 mesh, whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grids
# The SRAMs' supply pins are horizontal M4 bars, each reached by one cut from every M5
# strap that crosses it, so the straps over a macro come at a finer pitch than the core's.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
foreach {layer strap} [list M5 $macro_m5_strap M6 $macro_m6_strap M7 $macro_m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/3_power_grid.odb
write_def $results/3_power_grid.def
