# Worst setup slack at SS and hold slack at FF of each hop of the long buses, functional mode
# Run from the project root: CHECK_DB=FILE CHECK_OUT=FOLDER

source flow/settings.tcl
if {[info exists ::env(CHECK_THREADS)]} { set threads $::env(CHECK_THREADS) }
set folder $::env(CHECK_OUT)
set corners {slow fast}
source flow/corners.tcl
read_db $::env(CHECK_DB)
source flow/rc.tcl

file mkdir $folder
set report [open $folder/bus_hops.txt w]
puts $report "bus-hops func slow and fast: $::env(CHECK_DB)"
proc say {text} { puts $text; puts $::report $text }
set misses 0
proc miss {text} { say "MISS $text"; incr ::misses }

# Stages
# A stage is the set of ports or instances whose full names match its pattern.
# Instances count only if they are registers, clock gates or SRAMs, because the tie
# cells at each SRAM's unused pins are named after the SRAM.
set stages {
    page_pins          port      {^page_(data|tag|last|valid)\M}
    input_register     instance  {^u_page_in\.(head|spare)_}
    head_register      instance  {^u_page_in\.head_data\[}
    staging_buffers    instance  {^u_page_in\.g_staging_buffer\[\d+\]\.u_buffer\.}
    staging_macros     instance  {^u_page_in\.g_staging_buffer\[\d+\]\.u_buffer\.u_macro$}
    engine_queues      instance  {^u_extract\.g_engine\[\d+\]\.queue\[}
    vertex_offset      instance  {^u_extract\.vertex_offset_}
    vertex_coarse      instance  {^u_extract\.vertex_coarse_}
    vertex_fine        instance  {^u_extract\.vertex_lanes_}
    dequantize         instance  {^u_dequant\.sum_}
    index_shift        instance  {^u_extract\.index_shift_}
    index_lanes        instance  {^u_extract\.index_lanes_}
    index_partial      instance  {^u_index_delta\.partial}
    index_prefix       instance  {^u_index_delta\.prefix}
    vertex_launch      instance  {^u_dequant\.vertex_}
    vertex_station     instance  {^u_vertex_station\.}
    vertex_bank_side   instance  {^u_rob\.vertex_(write|section)}
    vertex_banks       instance  {^u_rob\.g_vertex_bank\[\d+\]\.u_bank\.}
    index_launch       instance  {^u_index_delta\.(index_|carry\[|cluster_error\$)}
    index_station      instance  {^u_index_station\.}
    packer             instance  {^u_rob\.u_packer\.}
    triangle_banks     instance  {^u_rob\.g_triangle_bank\[\d+\]\.u_bank\.}
    bank_macros        instance  {^u_rob\.g_(vertex|triangle)_bank\[\d+\]\.u_bank\.u_macro$}
    bank_capture       instance  {^u_rob\.r1_}
    bank_select        instance  {^u_rob\.r2_}
    spine_station      instance  {^u_rob\.r3_}
    output_buffer      instance  {^u_rob\.u_output\.entry\[}
    output_register    instance  {^u_rob\.u_output\.(port|skid)\[}
    cluster_pins       port      {^cluster_(data|tag|kind|count|last|end|error|valid)\M}
}

# Buses of the bus plan wider than 64 bits, each as its stages from west to east
set buses {
    {page input}                   {page_pins input_register}
    {staging write and read data}  {head_register staging_buffers}
    {staging write and read data}  {staging_macros engine_queues}
    {head beat}                    {head_register engine_queues}
    {vertex lanes}                 {vertex_offset vertex_coarse vertex_fine dequantize}
    {index lanes}                  {index_shift index_lanes index_partial index_prefix index_launch}
    {vertex bus}                   {vertex_launch vertex_station vertex_bank_side vertex_banks}
    {index bus}                    {index_launch index_station packer triangle_banks}
    {bank read data}               {bank_macros bank_capture bank_select}
    {output beat}                  {bank_select spine_station output_buffer output_register cluster_pins}
}

# Parasitics
# The kit's extraction rules have one corner, which both corners read. A placed database
# (CHECK_PARASITICS=placement) is timed on wire estimates and with ideal clocks.
set placed [expr {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"}]
if {$placed} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $folder/func.spef
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    file delete $spef
}

set ::clock_tree_built [expr {!$placed}]
read_sdc $func_sdc

# Stage members
set cells {}
foreach cell [get_cells *] {
    if {[get_property $cell is_sequential] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
        dict set cells [get_full_name $cell] $cell
    }
}
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] $port }
set members {}
foreach {stage kind pattern} $stages {
    set found [dict filter [expr {$kind eq "port" ? $ports : $cells}] script {name object} { regexp -- $pattern $name }]
    dict set members $stage [dict values $found]
    if {![dict size $found]} { miss "stage $stage matches nothing ($kind $pattern)" }
}

# Hops
foreach {bus chain} $buses {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        set label "$bus: $from ([llength [dict get $members $from]]) to $to ([llength [dict get $members $to]])"
        if {![llength [dict get $members $from]] || ![llength [dict get $members $to]]} {
            miss "$label not timed"
            continue
        }
        foreach {check delay corner} {setup max slow hold min fast} {
            set ends [find_timing_paths -from [dict get $members $from] -to [dict get $members $to] \
                -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                miss "$label has no timed $check path"
                continue
            }
            set worst [lindex [lsort -real -index 0 [lmap end $ends {
                list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
            }]] 0]
            lassign $worst slack start finish
            say [format "bus-hops %s: %s %s %.1f ps (%s to %s)" $label $check $corner $slack $start $finish]
            if {$slack < 0} { miss "$bus: $from to $to misses $check by [format %.1f [expr {-$slack}]] ps" }
        }
    }
}

if {$misses} {
    say "BUS HOPS FAIL: $misses misses"
    close $report
    exit 1
}
say "BUS HOPS PASS"
close $report
