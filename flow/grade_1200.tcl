# Honeyeater-GPD 1,200 MHz grade: settings that differ from the released block

set func_sdc constraints/honeyeater_gpd_1200.func.sdc

# Repair
# Repair aims 10 ps past the clock at every stage, so that sign-off at each corner and the
# top level's flat timing find margin rather than a block closed at zero.
set setup_margin 10.0

# Hold
# Hold repair aims 3 ps further than the released block's, 15 ps, for the 10 ps margin
# that the chip's flat timing needs at FF.
set hold_margin 15

# ECO
# On run grade-so-2's layout the ECO stage read hold from scan_in[6] at FF as +18.2 ps,
# against a port reference picked before extraction, and sign-off read +7.5 ps; with the
# constraints read again after extraction it read +8.4 ps. The grade's ECO does so.
set eco_constraints_after_extraction 1

# Clock
# Clock leaf nets are held to M4 to M7 as the nets between clock cells are (a trial from
# run grade-so-2's tree: 2 gcell edges over the reserve after global routing against 14).
set clock_net_layers M4-M7
# The skew stage lets a swap widen the spread by up to 0.1 ps where it moves its own end
# (a trial on run grade-so-2's routed tree: spread 27.0 ps and SRAM pins within 14.3 ps
# against 34.4 and 22.0 ps with 0.001).
set clock_skew_tolerance 0.1

# Pin channels
# On run grade-so-3's layout two nets of the vertex lanes, from drivers west of the bank
# field below the spine's south edge to loads in the spine, ran 5.1 um into the south
# channel of vertex pair 0. The ECO splits such nets of the two lane buses at the spine's
# west mouth and routes both halves again (flow/channel_clear.tcl); a trial on that
# layout (run grade-chan-1) left no lane wire in any channel and the ECO's slacks as they were.
set eco_channel_clear {{vertex lanes} {index lanes}}
set channel_buffer_cell BUFx6f_ASAP7_75t_SL
set channel_buffer_offset 1.0
