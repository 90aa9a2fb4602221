# Views for the stages from the clock tree on: LEF, and Liberty at the slow and fast corners

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }

# The SIMPLE group has a second, later release at FF; sign-off reads the 211120 one.
set corner_names [expr {[info exists corners] ? $corners : {slow fast}}]
define_corners {*}$corner_names
set nldm $platform/lib/NLDM
set corner_libraries {}
foreach corner $corner_names {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $vt_flavors {
        set flavor [dict get {L LVT R RVT SL SLVT} $vt]
        foreach {group release} {SEQ 220123.lib AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
            dict lappend corner_libraries $corner $nldm/asap7sc7p5t_${group}_${flavor}_${process}_nldm_$release
        }
    }
    # The SRAMs have a typical view only, which serves every corner under its own derate.
    foreach master $macro_masters { dict lappend corner_libraries $corner $nldm/$master.lib }
    foreach file [dict get $corner_libraries $corner] { read_liberty -corner $corner $file }
}

set_thread_count $threads
