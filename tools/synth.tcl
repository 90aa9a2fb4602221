# Synthesis of honeyeater_gpd at the slow corner
# Arguments: top, output folder, SDC, then the RTL files in order.

lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries
# Standard cells first, since the first file sets the time unit (ps). LVT carries the
# flops and clock cells, RVT and SLVT are there for leakage and for the late paths.
# The SRAM views are in ns and come last.
foreach vt {L R SL} {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $nldm/fakeregfile_128x64.lib
read_liberty $nldm/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are put in after the floorplan.
# The smallest drive strengths are barred as in the platform, to keep pin density down.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Design
read_rtl -top $top $sources
set_design_rules -same_polarity

# A second run counts cells by unit: each unit is kept in place, so it is built as in the
# flat netlist but keeps its own cells, and only the counts are written.
set count_units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$count_units} {
    set_keep_hierarchy -in_place {gpd_page_in gpd_header gpd_extract gpd_dequant gpd_index_delta gpd_rob gpd_regs gpd_bus_station}
}

# Registers keep their names and count until the outline is frozen: constant and equal
# registers stay, so the placed size follows the RTL that sign-off checks.
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_R

# A wrapper's gate that is always enabled would become a wire, which leaves the
# equivalence check a gate without partner.
set_dont_touch [get_cells *u_icg]

# The flow SDC leaves scan_en free, as layout does.
set ::scan_held 0
read_sdc -read_dir /opt/signoff $sdc

# High effort met the core clock at placement where medium, under a clock gate's late
# enable, left the adders as ripple chains about 110 ps short.
set effort high
if {$count_units} {
    synthesize -effort $effort
    report_cell_usage > $out/units.rpt
} else {
    synthesize -effort $effort -stages $out/stages
    report_results
    report_results > $out/results.rpt
    report_checks -path_count 20 > $out/paths.rpt
    report_cell_usage -flat > $out/cells.rpt
    write_netlist $out/$top.v
    # Clock gating needs the hints as well as the stages for the equivalence check.
    write_hints $out/hints
    write_register_record $out/registers.tsv
}
