# Release 1.2 on release 1.1's routed database: counter snapshot with clear
# It built release 1.2 up to commit 97ebf02, and no make rule runs it since.

source flow/settings.tcl
set corners {slow typical fast}
source flow/corners.tcl
read_db $::env(ECO_BASE_DB)
source flow/rc.tcl
set ::scan_held 0
source flow/modes.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set report [open $reports/eco_snapshot_clear.rpt w]

# The start as sign-off's frozen check reads it
write_def $results/release_1_1_routed.def

# Cells of the change
set flop_master SDFHx1_ASAP7_75t_R
set and_master AND2x2_ASAP7_75t_R
set nor_master NOR2x1_ASAP7_75t_R
set or_master OR2x2_ASAP7_75t_R
set xor_master XOR2x1_ASAP7_75t_R
set ao_master AO21x1_ASAP7_75t_R
set inv_master INVx1_ASAP7_75t_R
set buffer_master BUFx4_ASAP7_75t_R
set clear_register {u_regs.u_ahb.snapshot_clear$_DFFE_PP_}
set counters 7
set counter_bits 32

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc fail {text} {
    say "ECO FAILED: $text"
    close $::report
    exit 1
}

# Parasitics and worst slack
# The kit's extraction rules have one corner, which every scene of both modes reads.
proc extract {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach scene [get_scenes *] { read_spef -corner [get_name $scene] $spef }
}

proc worst_slacks {title} {
    say $title
    set worst {}
    foreach scene [lsort [lmap object [get_scenes *] { get_name $object }]] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene [get_scenes $scene] max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene [get_scenes $scene] min]]
        say [format "  %-14s setup %8.1f ps  hold %8.1f ps" $scene $setup $hold]
        dict set worst $scene [list $setup $hold]
    }
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    say "  slew and capacitance misses $misses"
    dict set worst limits $misses
    return $worst
}

# Worst slack at the counters' D pins, over every scene
proc counter_slacks {title flops} {
    set setup 1e9
    set hold 1e9
    dict for {index flop} $flops {
        set pin [sta_pin [$flop findITerm D]]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    say [format "  counters %s: setup %.1f ps  hold %.1f ps" $title $setup $hold]
}

# Netlist queries
# The database keeps the brackets of register names escaped.
proc instances_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName] -> index]} { dict set found $index $inst }
    }
    return $found
}

proc one_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$pin is unconnected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The first net above this one that a cell other than a buffer or inverter drives
proc source_net {net} {
    while {1} {
        set inst [driver $net]
        if {$inst eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return $net }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

proc sta_pin {iterm} { sta::db_to_sta_pin $iterm }

# Edits
# Every new cell is named eco_*, and every net whose pins change is kept, so
# that its wires can be taken up for the router.
set new_insts {}
set touched {}

# A net may not share its name with a cell, so new nets are named eco_net_*.
proc new_net {name} {
    set name [regsub {^eco_} $name eco_net_]
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { fail "net $name exists" }
    lappend ::touched $net
    return $net
}

proc new_cell {master name connections} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { fail "no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { fail "instance $name exists" }
    foreach {pin net} $connections { connect $inst $pin $net }
    foreach supply {VDD VSS} { [$inst findITerm $supply] connect [$::block findNet $supply] }
    lappend ::new_insts $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        if {[lsearch -exact $::touched $old] < 0} { lappend ::touched $old }
    }
    $iterm connect $net
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

set db [ord::get_db]

# Timing before
extract $reports/eco_snapshot_clear_before.spef
set before [worst_slacks "Before the ECO"]

# Registers
set counter_flops [instances_matching {^u_regs\.u_core\.counter\\?\[(\d+)\\?\]}]
set snapshot_flops [instances_matching {^u_regs\.u_core\.snapshot_counters\\?\[(\d+)\\?\]}]
if {[dict size $counter_flops] != $counters * $counter_bits || [dict size $snapshot_flops] != $counters * $counter_bits} {
    fail "found [dict size $counter_flops] counter and [dict size $snapshot_flops] snapshot registers"
}
counter_slacks before $counter_flops
set wanted [lindex [dict values [instances_matching {^u_regs\.u_ahb\.snapshot_wanted()\$}]] 0]
set request [lindex [dict values [instances_matching {^u_regs\.u_ahb\.snapshot_request()\$}]] 0]
if {$wanted eq "" || $request eq ""} { fail "no snapshot_wanted or snapshot_request register" }

# Copy enable
# Each snapshot register's D is a multiplexer of its own output and the counter bit;
# its select is the one net that all 224 reach through buffers and inverters alone.
set shared {}
set first 1
dict for {index flop} $snapshot_flops {
    set mux [driver [pin_net $flop D]]
    set sources {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend sources [source_net [$iterm getNet]] }
    }
    set shared [expr {$first ? [lsort -unique $sources] : [lmap net $shared { expr {$net in $sources ? $net : [continue]} }]}]
    set first 0
}
if {[llength $shared] != 1} { fail "the snapshot registers share [llength $shared] select nets" }
set copy_net [lindex $shared 0]
set copy_driver [driver $copy_net]
set copy_pin [lindex [lmap iterm [$copy_driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
say "copy enable: net [$copy_net getName] from [$copy_driver getName] ([[$copy_driver getMaster] getName])"

# Its polarity by case analysis: with the counter bit at 1 and the snapshot bit at 0, the
# snapshot register's D is 1 where the net selects the copy.
set probe_snapshot [dict get $snapshot_flops 0]
set probe_counter [dict get $counter_flops 0]
set_case_analysis 0 [sta_pin [$probe_counter findITerm QN]]
set_case_analysis 1 [sta_pin [$probe_snapshot findITerm QN]]
set outcome {}
foreach value {0 1} {
    set_case_analysis $value [sta_pin $copy_pin]
    lappend outcome [sta::pin_sim_logic_value [sta_pin [$probe_snapshot findITerm D]]]
    unset_case_analysis [sta_pin $copy_pin]
}
unset_case_analysis [sta_pin [$probe_counter findITerm QN]]
unset_case_analysis [sta_pin [$probe_snapshot findITerm QN]]
switch -- $outcome {
    {1 0} { set copy_low 1 }
    {0 1} { set copy_low 0 }
    default { fail "the copy enable's polarity is undecided (D reads $outcome)" }
}
say "copy enable is active [expr {$copy_low ? {low} : {high}}]"

# Clear register on the AHB side
# It loads ahb_hwdata[1] where snapshot_wanted rises (D high, Q low), which is exactly
# where a snapshot starts, and holds otherwise.
set data_net [[$block findBTerm {ahb_hwdata[1]}] getNet]
# The port's own buffer and hold cells come first, so the new load joins behind them.
while {1} {
    set data_loads [lmap iterm [$data_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set data_buffer [[lindex $data_loads 0] getInst]
    if {[llength $data_loads] != 1 || ![regexp {^(BUF|HB)} [[$data_buffer getMaster] getName]]} break
    set data_net [pin_net $data_buffer Y]
}
say "AHB write data bit 1: net [$data_net getName]"
set clear_qn [new_net eco_snapshot_clear_n]
set load [new_net eco_snapshot_clear_load]
set hold [new_net eco_snapshot_clear_hold]
set next [new_net eco_snapshot_clear_next]
new_cell $and_master eco_snapshot_clear_load [list A [pin_net $wanted D] B [pin_net $wanted QN] Y $load]
new_cell $nor_master eco_snapshot_clear_hold [list A $load B $clear_qn Y $hold]
new_cell $ao_master eco_snapshot_clear_next [list A1 $load A2 $data_net B $hold Y $next]
set clear_flop [new_cell $flop_master $clear_register [list CLK [pin_net $request CLK] D $next QN $clear_qn]]

# Clear, active low, one buffer for each counter
set clear_n [new_net eco_counter_clear_n]
if {$copy_low} {
    new_cell $or_master eco_counter_clear [list A $copy_net B $clear_qn Y $clear_n]
} else {
    set copy_n [new_net eco_copy_n]
    new_cell $inv_master eco_copy_inverter [list A $copy_net Y $copy_n]
    new_cell $or_master eco_counter_clear [list A $copy_n B $clear_qn Y $clear_n]
}

# Counter bits
# Bits 1 to 31 are ANDed with the active-low clear. Bit 0's old D is the bit XOR the
# event outside reset, so XOR with the bit while clearing leaves the event alone.
set buffers {}
for {set counter 0} {$counter < $counters} {incr counter} {
    set branch [new_net eco_counter_clear_n_$counter]
    lappend buffers [new_cell $buffer_master eco_counter_clear_buffer_$counter [list A $clear_n Y $branch]]
    for {set bit 0} {$bit < $counter_bits} {incr bit} {
        set index [expr {$counter * $counter_bits + $bit}]
        set flop [dict get $counter_flops $index]
        set old [pin_net $flop D]
        set next [new_net eco_counter_next_$index]
        if {$bit == 0} {
            set restart [new_net eco_counter_restart_$counter]
            new_cell $nor_master eco_counter_restart_$counter [list A $branch B [pin_net $flop QN] Y $restart]
            new_cell $xor_master eco_counter_next_$index [list A $old B $restart Y $next]
        } else {
            new_cell $and_master eco_counter_next_$index [list A $old B $branch Y $next]
        }
        connect $flop D $next
    }
}
say "added [llength $new_insts] cells"

# Placement
# Each new cell starts at the register it serves, or at the middle of its loads, and is
# then legalized into free sites while every start cell is held where it is.
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads [$load getInst] }
        }
    }
    return $loads
}

proc place_at {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

foreach inst $new_insts {
    set name [$inst getName]
    if {[regexp {^eco_counter_next_(\d+)$} $name -> index]} {
        place_at $inst [[dict get $counter_flops $index] getLocation]
    } elseif {[regexp {^eco_counter_restart_(\d+)$} $name -> counter]} {
        place_at $inst [[dict get $counter_flops [expr {$counter * $counter_bits}]] getLocation]
    }
}
foreach buffer $buffers { place_at $buffer [centre [loads_of $buffer]] }
foreach inst $new_insts {
    set name [$inst getName]
    if {[string match eco_snapshot_clear* $name] || $inst eq $clear_flop} {
        place_at $inst [$request getLocation]
    }
}
foreach name {eco_copy_inverter eco_counter_clear} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { place_at $inst [centre [concat $buffers [list $copy_driver]]] }
}

set added [dict create {*}[concat {*}[lmap inst $new_insts { list $inst 1 }]]]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
        $inst setPlacementStatus FIRM
        lappend held $inst [$inst getLocation] [$inst getOrient]
    }
}
detailed_placement
set start_moved 0
foreach {inst location orient} $held {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr start_moved }
}
check_placement -verbose
if {$start_moved > 0} { fail "legalization moved $start_moved start cells" }
say "new cells placed, no start cell moved"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    say [format "  %-40s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Scan
# The clear register joins chain 15 after the chain register nearest to it: it takes
# over the next register's SI net, and that register's SI moves to its QN.
set record_in [open $::env(ECO_CHAIN_RECORD)]
set record [split [string trimright [read $record_in] \n] \n]
close $record_in
set chain_start [lsearch -regexp $record "^chain $ahb_chain "]
if {$chain_start < 0} { fail "no chain $ahb_chain in the chain record" }
set chain_end [lsearch -start [expr {$chain_start + 1}] -regexp $record {^chain }]
if {$chain_end < 0} { set chain_end [llength $record] }
set members [lmap line [lrange $record [expr {$chain_start + 1}] [expr {$chain_end - 1}]] { string trim $line }]
lassign [$clear_flop getLocation] cx cy
set nearest -1
set best 1e12
for {set position 0} {$position < [llength $members] - 1} {incr position} {
    set inst [one_instance [string map {\\ {}} [lindex $members $position]]]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
        set best $distance
        set nearest $position
    }
}
set previous [one_instance [string map {\\ {}} [lindex $members $nearest]]]
set following [one_instance [string map {\\ {}} [lindex $members [expr {$nearest + 1}]]]]
connect $clear_flop SI [pin_net $following SI]
connect $clear_flop SE [pin_net $previous SE]
connect $following SI $clear_qn
say "chain $ahb_chain: [$clear_flop getName] between [$previous getName] and [$following getName], [format %.1f [expr {$best / 1000.0}]] um from the first"

set name_in_record [string map {[ \\[ ] \\]} $clear_register]
set members [linsert $members [expr {$nearest + 1}] $name_in_record]
lassign [lindex $record $chain_start] word number clock
set record [lreplace $record $chain_start $chain_end-1 "chain $number $clock [llength $members]" {*}[lmap member $members { string cat "  " $member }]]
set record_out [open $reports/scan_chains.txt w]
puts $record_out [join $record \n]
close $record_out

# Routing
# The wires of every net whose pins changed are taken up; the global router then routes
# those nets alone, and detailed routing follows.
global_route -start_incremental
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
say "nets rerouted [llength [lsort -unique $touched]]"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_snapshot_clear_drc.rpt -verbose 1
set antennas [check_antennas]
say "antenna violations $antennas"

# Timing after, and repair where the change broke it
extract $reports/eco_snapshot_clear_after.spef
set after [worst_slacks "After the ECO"]
counter_slacks after $counter_flops
set broken {}
foreach scene [dict keys $before] {
    if {$scene eq "limits"} continue
    lassign [dict get $before $scene] setup_before hold_before
    lassign [dict get $after $scene] setup_after hold_after
    if {$setup_after < min($setup_before, $setup_margin)} { lappend broken "$scene setup" }
    if {$hold_after < min($hold_before, 0.0)} { lappend broken "$scene hold" }
}
if {[dict get $after limits] > [dict get $before limits]} { lappend broken limits }
if {[llength $broken] > 0} { fail "the change broke [join $broken {, }]" }
say "nothing broken: no repair"

write_db $results/eco_snapshot_clear.odb

# Fill and final views
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
set final [file dirname $results]/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v
say "ECO DONE"
close $report
