First clock tree and route
==========================

The block was taken from placement through the clock tree, global and
detailed routing, fill and the GDS merge for the first time (RTL as of
commit ``10458a5``, flow of commit ``ce8bb2d``, 8 threads). Sign-off's
placement, grid, macro, electrical, slack, routing and clock checks were
then run on the routed database (``--only``, 16 minutes) and all passed.

=====================================  ==========  ========  ==========  ========  =====  ==========  =======
Stage                                  WNS SS      TNS (ns)  Hold FF     Overflow  DRC    Area (um2)  Cells
=====================================  ==========  ========  ==========  ========  =====  ==========  =======
Detailed placement (ideal clocks)      +15.7 ps    0         -           -         -      10,058      57,106
Clock tree, before repair              -25.0 ps    -0.56     -50.6 ps    -         -      -           -
Clock tree, after repair               +16.9 ps    0         +5.3 ps     -         -      10,535      62,137
Global route, after repair             +11.2 ps    0         +6.5 ps     3         -      10,642      63,878
Routed, extracted                      +18.9 ps    0         +5.7 ps     -         0      10,642      63,878
Sign-off (``--only``), routed          +26.6 ps    0         +5.3 ps     -         0      10,642      63,878
=====================================  ==========  ========  ==========  ========  =====  ==========  =======

Area here is the standard-cell area of the layout database (the synthesis
figures elsewhere count each cell's Liberty area, which is larger on ASAP7).

Four changes made it route clean. The bank pairs were spaced at whole M5
pitches, since every other pair had an M5 track over its M4 pins and the
router gave up with 2,902 spacing faults. A 100 nm M5 keep-out along each
register file's pin edge kept vias off pins that sit 24 nm from the macro's
own supply bars (736 faults to none). The page pins were spread to every
second track (overflow 19 edges to 10), and placement was aimed at 80% of
the tracks, as global routing keeps a fifth in reserve (13 edges to 3).

The default tree is timing driven and clocked the SRAMs up to 41 ps ahead
of their bank-side registers; a balanced tree put them within 12 ps and
gained 3 ps of setup. Hold on port paths took most of the 4,896 delay cells:
with a minimum input delay of 0 at the mean clock arrival and 5% derates,
every port register missed hold by 20 to 33 ps before repair. Removal at the
reset synchronizers failed by 65 ps in shift mode until repair loaded both
modes at both corners.

Sign-off lines::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  macros       11 of 11 items passed, 66 s
    PASS  electrical   13 of 13 items passed, 207 s
    PASS  slack        45 of 45 items passed, 207 s
    PASS  routing      5 of 5 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 964 s
    figures: die_area_um2=35052 core_area_um2=33354 cell_area_um2=10642
      wire_length_um=6.2004e+05 period_ns=0.9375 setup_slack_ns=0.026576 hold_slack_ns=0.005299

Clock skew among registers is 23 ps, port registers lie within 11 ps of the
mean arrival, and clock slew is at most 31 ps at TT. Shift mode has 3.7 ns of
setup slack and 5.3 ps of hold at FF.

What failed or was not run: global route still ends with 3 gcell edges over
its 20% reserve, by one track each, at the staging buffers' pin edges, the
page pins and the pin-channel mouths; detailed routing closes clean. Hold at
FF has only 5.3 ps. DRC, LVS, power, IR drop, equivalence and gate-level
simulation of the routed netlist were not run. The RTL has changed since
this netlist. The picture is ``pictures/routed.png``.
