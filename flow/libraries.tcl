# Views for every stage: LEF, slow-corner Liberty and wire values

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }

set nldm $platform/lib/NLDM
foreach vt $vt_flavors {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
    }
}
foreach master $macro_masters { read_liberty $nldm/$master.lib }

set_thread_count $threads
