Clock skew ECO
==============

Release 1.0 missed the clock tree check at SS: the core registers spread
over 35.1 ps against 30 ps, and two south SRAM clock pins sat 15.3 and
16.4 ps after the flops of their branch against 15 ps
(``runs/integration.rst``). This record finds where the spread comes from
and mends it with a scripted stage on the routed database.

Where the spread comes from
---------------------------

The routed database of release-1.0 (``10_detail_route.odb`` of commit
``34749c0``) was extracted with the kit's rules and timed at SS in the
functional mode, as the clock tree check does. A scratch session grouped
the core registers by the cell that drives their clock pin (2,404 groups:
2,222 fine clock gates and 182 leaf buffers) and read each group's
earliest and latest arrival, and the arrival at the driving cell's own
clock input.

* The tails are thin. Of the 2,404 groups, 16 have a register later than
  261 ps and 23 one earlier than 234 ps. Everything else lies within
  27 ps.
* The latest groups sit behind LVT fine gates (``ICGx1`` and ``ICGx2``)
  whose clock inputs are reached at 246 to 254 ps: the gate then adds 10
  to 15 ps, most for ``ICGx1`` with six loads (46.6 ps of slew). The
  latest register (265.3 ps) is one step further down, behind a
  ``BUFx4`` under LVT gate ``clockgate$_639``.
* The earliest groups sit behind SLVT ``ICGx4`` gates in the extraction
  unit whose clock inputs are reached at 222 to 227 ps, each adding about
  8 ps.
* Synthesis and repair leave the fine gates in all three flavours. Among
  the gates and buffers that drive core registers: 1,484 ``ICGx3`` SLVT,
  420 ``ICGx2`` LVT, 115 ``ICGx4`` SLVT, 91 ``ICGx1`` LVT, 68 ``ICGx2``
  SLVT, 31 RVT gates, 13 other gates, and 182 buffers, all SLVT.
* The late SRAM clock pins are behind RVT ``ICGx1`` gates.

So the tree above the gates spreads by about 32 ps at their clock inputs,
and the gates' own flavours decide which groups end up at the ends. The
tree builder times the gates' inputs and not their delays, and swapping
every gate to SLVT before the tree (run ``s1``) gave the builder the same
problem back: the spread moved by 0.9 ps.

The stage
---------

``flow/clock_skew.tcl`` runs after detailed routing and before the ECO
stage. It extracts the routed block, times clock arrivals at SS as the
check does (midway between early and late), and walks from the latest and
the earliest register in turn up to the root. The first clock cell on the
way that has a faster (for the latest) or slower (for the earliest)
threshold-voltage flavour, and has at most 300 registers behind it, is
swapped with ``replace_cell``. A swap stays only if the spread did not
grow, no SRAM clock pin moved past its aim, and the cell's own registers
moved by at least 0.2 ps the right way; otherwise it is taken back and the
cell is not tried again. SRAM clock pins further than the aim from the
mean of their branch's flops are then moved alike. It stops at the aim
(27 ps and 12 ps, 3 ps inside the check's limits) or when neither end can
move, and reports every swap in ``10_1_clock_skew.rpt``.

The flavours of a cell have the same LEF outline and pins; only the
threshold implant layers differ. So a swap moves no cell and no wire, and
the routed database stays routed. The branch bounds that decide which
flops an SRAM clock pin is judged against are shared with the check
(``flow/clock_branches.tcl``).

Run ``e1``
----------

The stage, the ECO stage and the final stage of commit ``99ce863`` were run
on a copy of release-1.0's build from its routed database on, at 4
threads, and the clock tree check of the same commit was run on the final
database.

===========================================  ===============  ===============
Figure                                       release-1.0      ``e1``
===========================================  ===============  ===============
Spread of the core registers, SS             35.1 ps          27.7 ps
Spread of the core registers, FF             25.7 ps          24.6 ps
Mean insertion, SS                           245.6 ps         246.1 ps
Earliest and latest register, SS             230.2, 265.3 ps  236.2, 264.0 ps
SRAM clock pins from their branch, SS        -10.6 to +16.4   -10.6 to +11.2
SRAM clock pins from their branch, FF        -4.3 to +14.0    -4.3 to +14.0
Setup, SS, flow's timing, before the ECO     +12.2 ps         +12.2 ps
Hold, SS, flow's timing, before the ECO      +13.4 ps         +13.1 ps
Hold, FF, flow's timing, before the ECO      +10.9 ps         +9.4 ps
Hold, FF, flow's timing, after the ECO       +12.1 ps         +12.1 ps
ECO cells added                              19               37
Cells swapped                                -                128
Clock tree check                             fails at SS      passes at SS and FF
===========================================  ===============  ===============

The release-1.0 column is that run's own reports and check logs. The flow's
timing is the ECO stage's report (``11_eco.rpt``), which reads every corner
of both modes in one session. Of the 128 swaps, 3 sped up
LVT gates at the late end, 119 slowed SLVT gates and four leaf buffers at
the early end (and 3 ``ICGx4`` gates a second step, LVT to RVT), and 6 sped
up the RVT gates of SRAM clock pins to LVT. The largest swapped cell
(``BUFx16f``) has 174 registers behind it.

The late end stays at ``u_rob.slot_free[2]`` (264.0 ps). Its gate,
``clockgate$_781``, is an SLVT ``ICGx5`` that drives six registers over
55 um of wire, and every cell above it is SLVT already, so no flavour
moves it. A larger cell or a split net would, but either changes the
routing. The early end then stopped at 236.2 ps, where every cell on the
earliest register's way with at most 300 registers behind it had been
tried.

The check's failing case (three delay cells before
``u_page_in.page_ready``'s clock pin) still failed on skew alone at SS and
FF on ``e1``'s final database.

Release 1.1
-----------

The release build (run ``release-1.1``, ``runs/release.rst``) ran the stage
in the whole flow from a clean clone. Its layout repeated release-1.0 up to
detailed routing, and the stage made the same 128 swaps as in ``e1``. The
clock tree check on its final database, and sign-off's own clock figures
(arrivals at every core register in its timing of the functional mode):

==========================================  ===============  ===============
Figure                                      release-1.0      release-1.1
==========================================  ===============  ===============
Spread, check, SS / FF                      35.1 / 25.7 ps   27.7 / 24.6 ps
Mean insertion, check, SS / FF              245.6 / 159.6    246.1 / 159.7
SRAM clock pins from their branch, SS       -10.6 to +16.4   -10.6 to +11.2
Spread, sign-off, SS / FF                   33.4 / 26.1 ps   28.0 / 24.9 ps
Mean latency, sign-off, SS                  246.2 ps         246.7 ps
Port registers from the mean, sign-off      17.7 ps          17.4 ps
Setup, func, SS / TT / FF                   +20.6 / +170.4   +20.6 / +169.8
                                            / +217.5 ps      / +217.3 ps
Hold, func, SS / TT / FF                    +11.3 / +12.4    +11.1 / +12.3
                                            / +11.2 ps       / +11.2 ps
SLVT share of standard cells                12.8%            12.6%
==========================================  ===============  ===============

By branch at SS (FF in brackets):

========  ======  =====  ===============  =============  ======
Branch    Flops   SRAMs  Mean insertion   Skew           Levels
========  ======  =====  ===============  =============  ======
west      916     2      242.1 (154.0)    19.4 (12.1)    7-9
centre    6,881   0      242.9 (157.3)    21.4 (20.0)    7-9
north     114     20     244.3 (157.2)    21.6 (18.3)    7-8
spine     6,585   0      250.1 (163.2)    27.7 (22.0)    7-9
south     96      20     243.2 (157.2)    14.0 (10.4)    7-8
all       14,592  42     246.1 (159.7)    27.7 (24.6)    7-9
========  ======  =====  ===============  =============  ======

The check passed at SS and FF, and its case failed on skew alone at both,
so ``signoff/pending`` no longer lists the clock tree. Setup and hold moved
by at most 0.6 ps. The margins are thin: 2.3 ps of spread at SS, and at FF
an SRAM clock pin 14.0 ps after its branch's flops against 15, which the
stage does not aim at, because it works at SS.
