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
