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

# Pin channels
# On run grade-so-3's layout two nets of the vertex lanes, from drivers west of the bank
# field below the spine's south edge to loads in the spine, ran 5.1 um into the south
# channel of vertex pair 0. The ECO splits such nets of the two lane buses at the spine's
# west mouth and routes both halves again (flow/channel_clear.tcl); a trial on that
# layout (run grade-chan-1) left no lane wire in any channel and the ECO's slacks as they were.
set eco_channel_clear {{vertex lanes} {index lanes}}
set channel_buffer_cell BUFx6f_ASAP7_75t_SL
set channel_buffer_offset 1.0

# Clock skew
# The skew stage times SS alone, and the grade's north-row banks read 3 to 4 ps further from
# their branch at FF, so it aims SRAM clock pins at 7 ps (run grade-mend-1: +11.3 ps at SS
# and +15.9 ps at FF with the released 12 ps; run grade-aim-7: +7.0 and +14.4 ps).
set clock_sram_aim 7.0
