# Netlist for equivalence: the CI flow's last netlist without the scan outputs, which the
# reference lacks too

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeregfile_128x64 fakeram7_64x256} { read_lef $platform/lef/$master.lef }
read_verilog $::env(FLOW_NETLIST)
link_design $::env(EQUIV_TOP)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EQUIV_NETLIST)
