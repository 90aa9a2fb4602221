Trial of the 1,200 MHz grade
============================

Release 1.2's RTL (release 1.1's RTL with the release 1.2 patch, no change for
the grade) was synthesized at 833.3 ps with the grade's functional constraints
and taken through detailed placement with the released flow in the grade's own
folder (run ``grade-trial-1``: ``make grade-place``, commit ``21f2bbb``, 8
threads). Scan flops, clock gates, the 5% derate and the 28 ps uncertainty are
in. Placement times paths with ideal clocks and wire estimates at SS.

==============================  ================  =================
Figure                          Release 1.1,      Grade trial,
                                placement         placement
==============================  ================  =================
Synthesized cells               51,937            52,817
Placed cells (after repair)     56,820            59,150
Setup WNS at SS (ps)            +10.9             -74.6
Setup TNS at SS (ns)            0                 -2.70
Shift mode WNS at SS (ps)       +3,719            +3,766.7
Utilization after scan swap     55.85%            55.51%
SLVT share of cells             13.5%             13.5%
==============================  ================  =================

Synthesis aimed at the shorter period recovered part of what scaling the
released hops predicts, but not where the logic is deep. Grouped by start and
end register, every class below +10 ps at placement (``find_timing_paths``,
worst endpoint of each class, number of failing endpoints):

================================================  =========  =========
Class                                             Worst      Endpoints
================================================  =========  =========
u_index_delta.partial to prefix                   -74.6 ps   24
u_extract.g_engine to g_engine (pointer loop)     -59.0 ps   303
u_page_in.head_record_steps to u_header           -56.8 ps   4
u_extract.index_lanes_data to partial             -49.6 ps   11
u_page_in.head_record_widths to u_header          -47.8 ps   13
u_extract.vertex_lanes_data to u_dequant.sum      -41.8 ps   39
u_header.entry_overrun to resolve_last_beat       -24.9 ps   3
page_data pins to u_page_in.head_record_widths    -13.9 ps   4
u_header.entry_broken to staging buffer pins      -13.4 ps   3
u_header.entry_broken to u_extract.g_engine       -10.6 ps   2
u_index_delta.prefix_first to cluster_error       -2.2 ps    1
u_page_in.next_buffer to u_header.entry_broken    -0.6 ps    2
u_extract.g_engine to clock gate enables          +2.5 ps    10
page_data pins to u_page_in.spare_widths          +5.3 ps    1
================================================  =========  =========

The worst path of the pointer loop runs from ``current_bank`` through the
selection of the bank's multiples into a ripple of six full adders (about
220 ps) and on to ``pointer[7]``. The worst prefix path is a chain of adders
from ``partial[3][0]`` into ``prefix[15][15]``.

The bus plan's hops on the same database (``checks/bus_hops.tcl`` with
placement parasitics), with release 1.2's final figures scaled to the shorter
period beside them:

==================================================  ==============  ==========
Hop                                                 Release 1.2,    Trial,
                                                    scaled          placement
==================================================  ==============  ==========
engine pointers to head register and staging        -83.6           +28.5
index lanes to first prefix stage                   -92.0           -49.6
first to second prefix stage                        -65.2           -74.6
second prefix stage to index launch                 -75.2           -2.2
fine shift (E4) to dequantize (E5)                  -82.0           -41.8
page pins to input register (E0)                    -76.0           -13.9
index station to packer                             -39.0           +100.1
offset (E2) to coarse shift (E3)                    -34.2           +96.9
coarse (E3) to fine shift (E4)                      -22.1           +26.4
index shift to lanes                                +106.8          +57.7
output register (R5) to east pins                   +3.3            +92.1
==================================================  ==============  ==========

Every hop across the field keeps +275 ps or more (launch to station +576.2 and
+499.8 ps, station to bank side +458.7 ps, banks to capture +275.4 ps, capture
to output register +482 to +530 ps). The page pin and output pin figures still
lack the clock terms of about 44 ps that the tree adds at the ports.

The locked testbench on the same RTL at 833.3 ps (``make grade-bench``) passed
every run but two: ``clear_edges`` (at AHB phase 1 a plain snapshot split 10
edges after its write and a clearing one 11) and ``clear_intervals.1`` (7 plain
snapshots, where the bench wants 8). Both pass at 937.5 ps; ``clear_edges``
also fails at 800 ps and passes at 850 ps.

Through routing
---------------

The same trial went on through the clock tree, routing, the skew stage and the
routed repair (run ``grade-trial-2``: ``make grade-route``, commit ``21f2bbb``,
4 threads, 7.6 minutes from the clock tree to the final database), to see what
the clock terms and the repairs do at the shorter period. The flow's own
reports, on its extraction at each corner:

========================================  ===============  ==========  ============
Figure                                    SS               TT          FF
========================================  ===============  ==========  ============
Setup, functional, after the clock tree   -10.5 ps         -           +126.1 ps
Setup, functional, routed (TNS)           -4.6 ps (-9.3)   +91.2 ps    +136.2 ps
Hold, functional, routed                  +28.3 ps         +18.7 ps    +12.1 ps
Setup, shift, routed                      +3,703.9 ps      -           +3,817.9 ps
Clock spread at the registers             32.1 ps          31.2 ps     32.5 ps
========================================  ===============  ==========  ============

Repair after placement and after the tree recovers much of what placement
showed: the prefix and lane hops end at +11.5 to +20.8 ps, and the fine shift
to dequantize hop at +8.0 ps. The ports lose what review row G6
predicts. The page pins to E0 hop goes from -13.9 ps at placement to +3.0 ps
routed, and the output register to the east pins from +92.1 to +20.4 ps,
because the tree puts the launching register's late clock against the
reference register's mean. ``cluster_ready`` into the port and skid entries,
which fans out to 534 enables, ends at +1.9 ps. The counters' increment keeps
+29.1 ps, since synthesis at the shorter period built a faster incrementer
than release 1.2 had. The worst path at SS runs from
``u_extract.g_engine[0].walk_buffer`` into the header's entry state (-4.6 ps).
Global routing ended with two gcell edges two tracks over their reserve, as
in release 1.1's first global route; the routed repair added 72 cells.

Hop slacks of the routed trial (``checks/bus_hops.tcl`` on the final database):

==================================================  ===========  ===========
Hop                                                 Placement    Routed
==================================================  ===========  ===========
engine pointers to head register and staging        +28.5        +72.2
index lanes to first prefix stage                   -49.6        +11.5
first to second prefix stage                        -74.6        +20.8
second prefix stage to index launch                 -2.2         +19.9
fine shift (E4) to dequantize (E5)                  -41.8        +8.0
page pins to input register (E0)                    -13.9        +3.0
coarse (E3) to fine shift (E4)                      +26.4        +86.5
index station to packer                             +100.1       +111.9
output register (R5) to east pins                   +92.1        +20.4
==================================================  ===========  ===========

Release 1.2's RTL thus comes within 5 ps of the grade at SS, with every margin
near zero, the ports thinnest. The grade's RTL changes aim at the margin that
sign-off at every corner and the top level's flat timing need, and at the page
port first. The plan's changes by class follow from these figures
(specification, section "Release 1.3: the 1,200 MHz grade").
