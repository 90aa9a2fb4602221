# Honeyeater-GPD 1,200 MHz grade: settings that differ from the released block

set func_sdc constraints/honeyeater_gpd_1200.func.sdc

# Repair
# Repair aims 10 ps past the clock at every stage, so that sign-off at each corner and the
# top level's flat timing find margin rather than a block closed at zero.
set setup_margin 10.0

# Hold
# Sign-off read hold at FF 2.7 ps below the flow's figure on the grade (9.4 against
# 12.1 ps), so hold repair aims 3 ps further than the released block's to keep the
# 10 ps margin for the chip's flat timing.
set hold_margin 15
