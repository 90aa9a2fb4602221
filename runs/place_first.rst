First placement of the whole design
===================================

The flow ran from synthesis to detailed placement on the full RTL with six
vertex lanes (RTL of commit ``1d308a7``, flow of commit ``609ae13``), at 8
threads. The outline was set from the measured area after the scan swap at
56%: a die of 261.7 x 133.94 um, with a core of 257.4 x 129.6 um, in place of
the plan's first 250 x 125 um, which gave 66% with eight lanes.

The first placement at eight lanes, with synthesis at medium effort, missed
the clock by 108 ps. The worst path ran from ``u_extract`` into the enable
of the header's coarse clock gate, which synthesis could not meet, so it
relaxed the whole clock and built ripple adders everywhere else. Synthesis at
high effort removed that, and the placed design now meets the clock at SS.

==============================  =================  ==================
Figure                          Medium effort, 8   High effort, 6
==============================  =================  ==================
Synthesized cells               57,101             51,937
Placed cells (after repair)     62,696             56,820
Setup WNS at SS (ps)            -27                +10.9
Setup TNS at SS (ns)            -1.11              0
Shift mode WNS (ps)             -                  +3,719
Utilization after scan swap     66% (old outline)  55.85%
SLVT share of cells             11.4%              13.5%
==============================  =================  ==================

The worst path is now ``u_page_in.head_data[145]`` into
``u_header.entry_vertex_bits[1][15]``, a chain of about sixteen full-adder
stages that multiplies the vertex count by the summed width in one cycle.
It is logic depth, not wire, and is the next candidate for a pipeline stage.
The index decoder's prefix sums follow within 2 ps.

::

    worst slack max 10.9
    u_header.entry_vertex_bits[1][15]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  860.66  849.76   10.90 (MET)
    u_index_delta.partial[3][17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  868.87  856.43   12.44 (MET)
    cells 56820, SLVT 13.5%
    scan_en tree: 780 buffers and inverters, at most 65 pins on one net
    utilization 55.85% (target 56%)
    scan chains: 985 985 986 985 985 986 985 985 986 985 985 986 985 985 986 317

The slack is with placement parasitics and ideal clocks; the clock tree and
the fast corner were not in this run. The scan chains are balanced among the
core chains; chain 15 holds every ``clk_ahb`` flop (see the design review).
The picture is ``pictures/placed.png``.
