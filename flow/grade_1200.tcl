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
