Integration of the bus plan, the clock tree and the ECO stage
=============================================================

The station fences and bus layers (``runs/bus_plan.rst``), the SLVT clock
tree (``runs/clock_tree.rst``) and the ECO stage (``runs/eco.rst``) were each
built on their own. This record covers the first build that holds all three,
and the runs that decided the clock tree's final options. Every run is the
RTL of ``ea041bb`` from synthesis to the final database. Figures are the
flow's own reports on the final database (``11_timing_func_*.rpt``, setup at
SS, hold at FF), not sign-off's. Overflow is the gcell edges over the 20%
reserve when global routing ends.

The first integrated build
--------------------------

Run ``int-1`` is the flow of ``252eec9`` in ``build/flow``, at 8 threads.
Global routing ended with no edge over, but setup at SS fell to +1.1 ps
and the clock tree spread over 43.8 ps::

    clk_core: 14592 registers at 239.9 to 283.8 ps, mean 256.3, spread 43.8 ps
    clk_core: port registers within 24.9 ps of the mean

The clock tree check found the spine branch 43.2 ps wide, with the latest
registers in the fenced bank-side band (``u_rob.vertex_write[2]`` at
283.8 ps), and SRAM clock pins up to 30.1 ps after the flops of their
branch. A scratch session ran the layout tool's tree repair on this routed
database (run ``tree-repair-1``): its one round made setup 5.3 ps worse and was
taken back.

Candidates
----------

Three causes were tried from the same netlist, each in a copy of the flow at
4 threads (``v1`` to ``x3``):

* The double-width rule on the upper clock nets takes two tracks of every
  layer it crosses, and the fences put the upper nets through the crowded
  spine. ``v1`` drops the rule.
* Taller, sparser station fences (``v2``, density 0.4 in place of 0.6).
* The earlier LVT tree (``v3``).

With ``v1`` best, its tree was then built with sink clusters of at most 20,
25 or 30 um (``w1`` to ``w3``), so that a fenced band gets leaves of its
own, and the best of those was run again with the wide rule (``x1``), with
15 um clusters (``x2``), and with placement aimed at 65% of the tracks
(``x3``).

======  ==============================================  =========  ========  ===============  ============  ==========  ========
Run     Change from ``int-1``                           Setup SS   Hold FF   Mean insertion   Spread        Port regs   Overflow
======  ==============================================  =========  ========  ===============  ============  ==========  ========
int-1   none                                            +1.1 ps    +11.3 ps  256.3 ps         43.8 ps       24.9 ps     0
v1      no wide rule                                    +20.1 ps   +12.1 ps  254.5 ps         35.2 ps       19.9 ps     3
v2      fences at density 0.4                           +1.5 ps    +12.1 ps  265.5 ps         43.2 ps       20.9 ps     10
v3      LVT tree of ``2462bf3``                         +3.6 ps    +11.9 ps  282.6 ps         33.8 ps       18.7 ps     3
w1      v1, clusters of 20 um                           +35.2 ps   +11.3 ps  235.5 ps         48.1 ps       18.7 ps     1
w2      v1, clusters of 30 um and 20 sinks              +15.8 ps   +11.2 ps  260.5 ps         57.0 ps       20.1 ps     4
w3      v1, clusters of 25 um, tree skew at most 15 ps  +19.8 ps   +12.0 ps  249.4 ps         36.3 ps       11.3 ps     3
x1      w1 with the wide rule                           +0.6 ps    +12.1 ps  235.6 ps         44.2 ps       19.9 ps     4
x2      v1, clusters of 15 um                           +10.1 ps   +11.8 ps  251.2 ps         42.0 ps       15.5 ps     3
x3      w1, placement at 65% of the tracks              +16.1 ps   +12.0 ps  268.9 ps         48.6 ps       17.6 ps     1
======  ==============================================  =========  ========  ===============  ============  ==========  ========

The wide rule cost setup in both pairs that differ only by it (``int-1``
against ``v1``, ``x1`` against ``w1``), by 19 and 35 ps, so it is gone.
Sparser fences and the old tree gave nothing. Clusters of 20 um gave the best
setup and the lowest insertion of all, 235.5 ps against the plan's 236 ps,
so the flow now builds the tree that way (commit ``3b56c3e``). Overflow moved
between 0 and 10 edges, one track each, from run to run without a pattern
that follows the changes: ``int-1`` ended with none only after its repair,
and every other run left one to four edges in the spine or at a north
channel mouth.

Channel mouths
--------------

``w1`` went into the first release build, which ended global routing one
edge over by one track, as ``w1`` had. The edge lay in the spine under the
fourth column's channel, and the edges over after the first route lay at
the north channel mouths (``y`` 97.5 to 98.0 um), where the pin escapes of a
channel fan out into the spine. Run ``o1`` keeps each mouth free of cells
for 7 um in place of 5 um. Its first route left two edges over at the
corners of two north mouths, and global routing ended with none. Runs
``p1`` (tree skew at most 15 ps) and ``p3`` (16 sinks a cluster) were then
tried on ``o1``: the skew bound changed nothing, and smaller clusters made
the spread and the setup worse.

======  =====================================  =========  ========  ===============  ============  ==========  ========
Run     Change from ``w1``                     Setup SS   Hold FF   Mean insertion   Spread        Port regs   Overflow
======  =====================================  =========  ========  ===============  ============  ==========  ========
w1      none                                   +35.2 ps   +11.3 ps  235.5 ps         48.1 ps       18.7 ps     1
o1      mouths 7 um deep                       +12.2 ps   +12.1 ps  245.6 ps         35.1 ps       14.1 ps     0
p1      o1, tree skew at most 15 ps            +12.2 ps   +12.1 ps  245.6 ps         35.1 ps       14.1 ps     0
p3      o1, at most 16 sinks a cluster         +6.0 ps    +12.0 ps  275.3 ps         42.7 ps       -           2
======  =====================================  =========  ========  ===============  ============  ==========  ========

The flow takes ``o1`` (commit ``faf7ac7``): it is the only run of these with
no edge over, and its tree comes nearest the plan. It gives up 23 ps of
the setup of ``w1``, which a change of placement moves by that much either
way in these runs.

What is still missed
--------------------

* The spread of the core registers is 35.1 ps at SS in ``o1``, against the
  30 ps that the clock tree check allows (25.7 ps at FF passes). The
  earliest registers are in the extraction unit (230.2 ps) and the latest
  in the fenced bank-side band (265.3 ps). The port registers, which the
  specification bounds, are within 14.1 ps of the mean.
* Two SRAM clock pins arrive 16.4 ps after the flops of their branch at SS,
  against 15 ps in the check. Sign-off's slack check times every path into
  and out of the SRAMs.

These runs were each made once. Setup moved by up to 35 ps between runs that
differ in one option, so no figure here is better than about 10 ps.

After the release
-----------------

Four more runs on ``o1`` looked for the spread after release 1.0 was built,
and none goes into the flow:

======  ==============================================  =========  ========  ===============  ============  ========
Run     Change from ``o1``                              Setup SS   Hold FF   Mean insertion   Spread        Overflow
======  ==============================================  =========  ========  ===============  ============  ========
r2      bank-side bands twice as high                   +21.2 ps   +6.9 ps   244.6 ps         47.4 ps       over
r4      tree slew aim of 40 ps                          +15.1 ps   +12.1 ps  246.3 ps         33.7 ps       over
r5      new cells load buffers to half their limit      +12.2 ps   +12.1 ps  245.6 ps         35.1 ps       0
s1      all 2,282 clock gates swapped to SLVT first     +16.7 ps   +6.0 ps   245.6 ps         34.2 ps       0
======  ==============================================  =========  ========  ===============  ============  ========

The sharper slew aim took 1.4 ps off the spread, still 3.7 ps over the
limit, and global routing ended over its reserve again. The load derate
changed nothing. On release-1.0 the latest register's clock passes an LVT
fine clock gate (``clockgate$_639``, ICGx2, 39.1 ps at SS, where the SLVT
coarse gate on the same path takes 16.1 ps), since synthesis and repair
leave the gates in all three flavours. Swapping every gate to SLVT before the tree
(``s1``) took only 0.9 ps off the spread and left hold at FF at +6.0 ps. The spread comes after the tree builder, whose own
estimate is about 19 ps, so the next step is to find where the routed
clock nets of the spine and the bank-side band lose the time.

The cause turned out to be the fine gates' flavours on top of the routed
tree's spread at their inputs, and a stage after detailed routing that
swaps flavours closed the spread to 27.7 ps in release 1.1
(``runs/clock_skew.rst``).

