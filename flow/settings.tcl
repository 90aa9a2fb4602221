# Honeyeater-GPD layout settings, by stage

# Run
set threads 8
set top honeyeater_gpd
set platform $::env(FLOW_HOME)/platforms/asap7
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results"}]
set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "build/flow/reports"}]
set func_sdc constraints/honeyeater_gpd.func.sdc
set shift_sdc constraints/honeyeater_gpd.shift.sdc

# Libraries
set vt_flavors {L R SL}
set macro_masters {fakeregfile_128x64 fakeram7_64x256}

# Floorplan
# The outline is about 2:1 and is sized for 56% utilization after the scan swap: with six
# vertex lanes the cells and macros take 18,604 um2 after the swap, and with taps that
# needs a core of 257.4 x 129.6 um.
set die_width 261.7
set die_height 133.94
set core_margin 2.16
set site_width 0.054
set row_height 0.27
# Rows come in multiples of eight so that the north core edge lies on an M4 track,
# which keeps the north macros' pins on track while they sit flush with the edge.
set row_multiple 8
set target_utilization 56.0

# Macros
# Instance names are matched by these patterns, and the bank or buffer number is the
# index in brackets that the pattern captures.
set vertex_bank_pattern {vertex[^.]*\[(\d+)\]}
set triangle_bank_pattern {triangle[^.]*\[(\d+)\]}
set staging_pattern {staging[^.]*\[(\d+)\]}
set pin_channel 8.0
# Pairs repeat at a whole number of M5 pitches (48 nm), so every pair meets the tracks
# alike. At 1.08 um every other pair had an M5 track over its M4 pins, where the router
# left over a thousand spacing faults.
set pair_gap 1.056
set macro_halo {4.0 2.0}
# Each pin channel's mouth is kept free of cells for 7 um into the spine. At 5 um,
# global routing ended one gcell edge over at a mouth or in the spine below it.
set channel_mouth_depth 7.0

# Pins
set page_layer M4
set cluster_layer M4
set north_layer M5
set north_span {40.0 112.0}
# The 263 page pins share the 34 um between the staging buffers. At one pin a track they
# were packed on consecutive tracks, and global routing overflowed in a row where they
# enter; two tracks apart they take 25 um.
set pin_spacing_tracks 2

# Taps and power grid
set tap_distance 25
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
# M6 and M8 both run east-west, so the mesh reaches the rows through vertical M7 straps.
# At 0.544 um they stay under M7's 640 nm limit on width across the layer's direction,
# and one pair every 12.5 um takes about a tenth of the M7 tracks.
set m7_strap {0.544 0.544 12.5 8.25}
# The M8 and M9 mesh carries the block's current sideways from the bumps, and at
# 12.5 um it dropped 4% between bumps: a pair every 6.4 um halves that.
set m8_strap {1.6 1.6 6.4 2.0}
set m9_strap {1.6 1.6 6.4 2.0}
# Over the SRAMs, which draw about 4 mW each through 0.1 um M4 bars, their own straps:
# M5 at 1.08 um, clear of the pin edges by 1 um, M6 at 2.16 um and two M7 pairs each.
set macro_m5_strap {0.12 0.072 1.08 1.5}
set macro_m6_strap {0.288 0.096 2.16 0.5}
set macro_m7_strap {0.544 0.544 4.18 1.5}
set m6_m7_cut_pitch {0.34 0.08}
set m7_m8_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch {0.114 0.114}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
# Clock leaf nets are held to M4 to M7 as the nets between clock cells are. Left free,
# 47% of the grade's clock wire lay on M2 and M3 (run grade-so-2), and a trial from that
# tree ended global routing with 2 gcell edges over the reserve against 14. On release
# 1.2's layout the clock spread fell from 34.6 to 27.7 ps at SS with this, the skew
# tolerance and the ECO's second reading of the constraints (runs eco and eco-t1).
set clock_net_layers M4-M7

# Bus layers
# A bus is the nets that its driving stages' outputs drive, followed through buffers
# and inverters, and flow/bus_layers.tcl holds it to its layers. A range starts at the
# pin layer where a bus starts or ends on pins. The last hop of the vertex and index
# buses, into the banks, is left to the router, since those nets drop into the pin
# channels within a few microns. Three buses have one layer more than the plan's pair,
# because global routing overflowed by 77 gcell edges without it: the staging data
# (M6) and head beat (M7) at the staging buffers' east edges, and the bank read data
# at the channel mouths (M3). The page input and the two lane buses are left to the
# router: held to their pairs, their hops from the page pins and from the index lanes
# lost 18 and 20 ps of setup, on hops that had about 30 ps.
set bus_layers_left {{page input} {vertex lanes} {index lanes}}
set bus_layer_plan {
    {page input}        M4-M6  {port {^page_(data|tag|last|valid)\M}}
    {staging read data} M4-M6  {instance {^u_page_in\.g_staging_buffer\[\d+\]\.u_buffer\.u_macro$}}
    {head beat}         M4-M7  {instance {^u_page_in\.head_data\[}}
    {vertex lanes}      M5-M6  {instance {^u_extract\.vertex_lanes_}}
    {index lanes}       M5-M6  {instance {^u_extract\.index_lanes_}}
    {vertex bus}        M6-M7  {instance {^u_dequant\.vertex_} instance {^u_vertex_station\.}}
    {index bus}         M6-M7  {instance {^u_index_delta\.(index_|carry\[|cluster_error\$)} instance {^u_index_station\.}}
    {bank read data}    M3-M5  {instance {^u_rob\.g_(vertex|triangle)_bank\[\d+\]\.u_bank\.u_macro$}}
    {output beat}       M4-M6  {instance {^u_rob\.r[23]_} instance {^u_rob\.u_output\.(port|skid)\[}}
}

# Global placement
set place_density 0.68
# Demand of routes over their tracks that the placer makes room for. Global routing
# keeps a fifth of the tracks for detailed routing. With the stations fenced, aiming
# at 0.75 still left 1 to 3 gcell edges over by one track, and 0.70 left none.
set routability_target 0.70

# Bus stations
# Each station is fenced by flow/bus_plan.tcl, sized for its registers at this density.
# Repair puts the buffers of a fenced register's nets into its fence (the vertex
# station's fence held 1,231 cells for its 588 registers), which is what the rest is for.
set station_density 0.6
set bus_stations {
    vertex_station  {^u_vertex_station\.}
    index_station   {^u_index_station\.}
    bank_side       {^u_rob\.vertex_(write|section)}
    bank_capture    {^u_rob\.r1_}
    spine_station   {^u_rob\.r3_}
}

# Scan
set core_chains 15
set ahb_chain 15
set chain_balance 0.05
set scan_flops {SDFH*}
# No chain ends on a bus register: the bus drivers of the layer plan, the stations, and
# the packer given here, whose outputs write the triangle banks. On release 1.2's layout
# chain 13 ended on u_rob.u_packer.write_address[13] at the spine's north edge, and its
# wire to scan_out[13] on the north edge ran up the channel of vertex pair 2 and across
# that of vertex pair 0 as the index bus's own (30.8 um, run eco-t1).
set scan_end_kept_off {{^u_rob\.u_packer\.}}

# Repair
set setup_margin 0.0
set slew_margin 10
set cap_margin 10
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx*DC* SDFL*}

# Hold
# The HB delay cells fall under the bar on small cells; hold repair alone may use them.
# A 12 ps margin leaves about 10 ps at FF after routing (5 ps left 6), for the top level's
# flat timing, which reads hold inside a block a few picoseconds worse.
set hold_margin 12
set hold_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}
# The routed ECO repairs hold to 2 ps above that margin. Sign-off read release 1.2's worst
# hold at FF, into a vertex bank's write data, 2.1 ps under the ECO's own reading (+9.996
# against +12.1 ps, run make-signoff-3).
set eco_hold_extra 2

# Clock tree
# Sinks more than 50 um from their clock gate, 20 or more on one side of it, get a copy
# of the gate among them. On release 1.2's layout the reorder buffer's gate stood in the
# spine at x 207 um, and its control registers at the spine's west mouth (expected_tag,
# slot_free and the slot flags, x 130 to 150 um) took the clock out to the gate and back,
# the tree's latest registers at SS and FF (run eco-t1, spread 27.7 and 30.5 ps). With a
# copy for them and one for the extraction gate's 132 sinks east of it, the spread was
# 27.0 and 19.9 ps and setup at SS +16.0 ps after the ECO against +6.8 (run eco-t2).
set clock_gate_reach 50.0
set clock_gate_group 20

# Clock skew ECO
# The clock tree check allows 30 ps of spread among the registers of a clock and 15 ps
# between an SRAM clock pin and its branch's flops, at SS and at FF. The stage times SS
# alone, so it aims 5 ps inside the spread and 8 ps inside the SRAM offset. On release
# 1.1's layout of run d7-11b, 27.5 ps of spread at SS was 30.8 ps at FF, and SRAM pins
# within 11.3 ps at SS were up to 18.0 ps off at FF; the grade's north-row banks read 3 to
# 4 ps further at FF too (run grade-mend-1: +11.3 ps at SS and +15.9 ps at FF with a 12 ps
# aim; run grade-aim-7: +7.0 and +14.4 ps). A swapped cell has at most 300 registers
# behind it, so that a swap moves a leaf or a small branch and not the mean insertion.
set clock_skew_aim 25.0
set clock_sram_aim 7.0
set clock_swap_flops 300
# No swap may take the mean insertion at SS past 247 ps, 3 ps inside the plan's 250: on
# release 1.2's layout of run d7-12 the stage slowed the early end until the mean stood at
# 250.4 ps. Where both ends are stuck, branches of up to 1,000 registers are tried too: on
# release 1.1's layout of run d7-11 both ends stopped at a spread of 31.3 ps, the early
# one behind the reorder buffer's west gate copy, with the mean at 225.2 ps.
set clock_mean_aim 247.0
set clock_swap_flops_wide 1000
# A swap may widen the spread by up to 0.1 ps where it moves its own end (a trial on run
# grade-so-2's routed tree: spread 27.0 ps and SRAM pins within 14.3 ps against 34.4 and
# 22.0 ps with 0.001).
set clock_skew_tolerance 0.1

# Pin channels
# Nets of the vertex lanes, from drivers west of the bank field below the spine's south
# edge to loads in the spine, can run into the south channel of vertex pair 0: 5.1 um on
# the grade's layout of run grade-so-3, 9.3 um on release 1.1's of run d7-11. The ECO
# splits such nets of the two lane buses at the spine's west mouth and routes both halves
# again (flow/channel_clear.tcl); a trial on grade-so-3 (run grade-chan-1) left no lane
# wire in any channel and the ECO's slacks as they were.
set eco_channel_clear {{vertex lanes} {index lanes}}
set channel_buffer_cell BUFx6f_ASAP7_75t_SL
set channel_buffer_offset 1.0

# ECO
# The ECO reads the constraints again once the routed wires are extracted, so that it
# picks the port reference as sign-off does. On run grade-so-2's layout it read hold from
# scan_in[6] at FF as +18.2 ps against the reference picked before extraction, where
# sign-off read +7.5 ps, and +8.4 ps after reading them again.
set eco_constraints_after_extraction 1

# Pins kept from another block's layout (port, layer and rectangle on each line)
if {[info exists ::env(FLOW_PINS)] && $::env(FLOW_PINS) ne ""} { set pin_file $::env(FLOW_PINS) }

# Speed grade
# A grade's own settings follow the released ones and change only what differs.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} { source $::env(FLOW_GRADE) }
