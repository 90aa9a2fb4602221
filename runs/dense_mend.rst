Dense clusters, the snapshot after its acknowledge, and the clock trunk
=======================================================================

The mends of review rows D1 and D3 each broke a rule that the design had
kept before them (rows D5 and D6 of the design review). This record gives
the trials that chose the new staging rule, the two clock tree rules that the
new layouts needed, the three layouts and their sign-off. The bench runs are
the testbench's own (``tb/README.rst``). Layouts run at 8 threads in the
working build folder.

The two faults
--------------

``dense`` offers three streams of dense clusters and ``reset_ack_first``
cuts 400 snapshots by a core reset after the copy edge. Both were written
for these faults and failed on the RTL of ``e127e1d`` at 937.5 and 833.3 ps:

===================  ============================  ==============================
Run                  RTL of ``e127e1d``            RTL of ``ed06c72``
===================  ============================  ==============================
``dense`` a          0.8914, 278 input stalls      1.0000, no input stall
``dense`` b          0.9504                        1.0000
``dense`` c          0.9163                        1.0000
``round_trip``       1.0000 at 67 and at 78        1.0000 at 67 and at 78
``workload``         1.0000, shape A 48 cycles     1.0000, shape A 48 cycles
``reset_ack_first``  22 bad trials of 400          none (31 and none at 833.3 ps)
===================  ============================  ==============================

With every lost index read dropping ``page_ready``, an index engine that lags
behind a dense delta section (10 to 12 beats, 16 deltas a cycle) takes about
seven beat slots a segment from the input, and the input, 38 beats against
40 output beats a cluster on stream a, falls behind the port for good. The
snapshot register lost the reset term of its copy enable with D3's mend, and
that term had also kept it from loading the cleared counters at every core
edge of a reset that came after the copy edge. ``snapshot_taken``, a flag
without reset, now marks the copy until the request falls.

Trials of the staging rule
--------------------------

Each trial changed the condition under which a lost index read drops
``page_ready`` and ran ``dense``, ``round_trip`` and ``workload`` at 937.5 ps
on a scratch build. Trials st-2 and st-3 ran with the reorder buffer's
notice left unconnected in the top level, so that it read 1 throughout; the
bench does not see that, and a lint run with every warning on found it. The
notice is connected from st-4 on.

=====  =============================================================  ======  ======  ======  ===========  ========  =======
Run    Steal while                                                    a       b       c       rt 67, 78    workload  shape A
=====  =============================================================  ======  ======  ======  ===========  ========  =======
st-0   always (the RTL of ``e127e1d``)                                0.8914  0.9504  0.9163  1.0, 1.0     1.0000    48
st-1   never (as before D1's mend)                                    1.0000  1.0000  1.0000  0.975, .968  0.9939    48
st-2   the read's section is staged to its last beat                  1.0000  1.0000  0.9419  0.995, 1.0   0.9994    48
st-3   the section is not the last of its segment                     1.0000  1.0000  0.9563  1.0, 1.0     1.0000    48
st-4   st-3, and no complete cluster waits in the reorder buffer      1.0000  1.0000  0.9563  1.0, 1.0     1.0000    48
st-5   st-3, and the next cluster to publish is a page's first        1.0000  0.9785  0.9758  0.997, 1.0   0.9998    52
st-6   the section is a page's first and not the last of its          1.0000  0.9785  0.9758  0.997, 1.0   0.9998    52
       segment, and no complete cluster waits
st-7   st-6, and the reorder buffer reads a cluster                   1.0000  1.0000  1.0000  0.997, 1.0   0.9998    48
st-8   st-3, and the reorder buffer reads its last complete cluster   1.0000  1.0000  1.0000  1.0, 1.0     1.0000    48
=====  =============================================================  ======  ======  ======  ===========  ========  =======

Stream c decided it. With steals for the first cluster of each segment, the
input needs about 56 + 11 cycles a segment against 64 output beats, so once
the port runs short the steals keep it short (st-3, st-4). A trace showed
each cluster published in the cycle it completed. Steals only while the port
is busy with the last complete cluster (st-8) leave the start of a stream to
the input, which then gets ahead and stays ahead, while the first cluster of
a page behind pages of shape B still gets its reads: on ``round_trip`` at 67
cycles that page's first cluster is taken by the publish sequencer 54 edges
after its first beat, as the specification's Throughput table gives, and at
68 and 79 cycles each stream has one idle edge, as before.

Clock tree
----------

The first layout of release 1.1 in this work (run dense-11-0, on an
intermediate RTL whose notice was left unconnected, with the flow of
``38afed4``) came out
with a mean insertion of 267.2 ps at SS against 246.3 on trunk-11. The
builder had reported a latency of 280.3 to 300.8 ps with 7 to 10 levels, and
had put the core clock's first branch at (109.8, 38.9) um, 32 um south of its
three loads.

Run ct-root timed the two trunk cells (the root at the port and the first
branch) in every pair of sizes on three routed layouts, with their extracted
parasitics held:

===========  ================  ================  ==============
Root, first  trunk-gr          trunk-11          dense-11-0
===========  ================  ================  ==============
24, 24       252.5 ps          246.3 ps          276.6 ps
24, 16f      249.9             243.7             273.4
16f, 16f     245.2             239.0             268.5
6f, 24       245.7             239.4             270.7
6f, 16f      242.8             236.5             267.2
6f, 12       249.2             242.7             273.7
===========  ================  ================  ==============

Root BUFx6f with first branch BUFx16f was the best pair on all three, 9.4 to
9.8 ps ahead of two BUFx24: the port's BUFx2 drives the smaller input faster,
and the larger buffers' own delay outweighs their drive on these nets. Taking
the root out altogether made the grade 3.4 ps later on the placement
estimate. ``flow/cts.tcl`` (``38afed4``) now sizes each trunk cell for the
least mean register arrival among the tree's buffers. On trunk-gr's placed
database the tree stage then gave a latency of 276.8 ps at its latest
register (287.1 before) and a setup slack of +24.2 ps after its repair
(+16.9).

Run ct-branch moved dense-11-0's first branch toward the centre of its loads
on the placement estimate: 275.0 ps at its place, 268.5, 262.4 and 258.6 a
quarter, half and three quarters of the way, 257.8 ps at the centre. On
trunk-11, where the builder had put it at the centre, the move changed
nothing. Since ``05cc550`` the tree stage puts the first branch at the
centre of its loads before the sizing, where it is not the root itself.

Layouts
-------

dense-11, dense-12 and dense-gr are the three releases laid out from the RTL
of ``ed06c72`` with the flow of ``05cc550``. Slacks here are the ECO stage's
(SS setup, FF hold), and insertion and spread are the skew stage's at SS.

=========  ============  ================  =============  =====  ==========  ==========  =========
Run        Tree stage    Before skew       After skew     Swaps  Setup, SS   Hold, FF    Overflow
=========  ============  ================  =============  =====  ==========  ==========  =========
dense-11   257.0-275.9   241.6, 39.5 ps    245.1, 27.0    1366   +1.6 ps     +12.1 ps    3 edges
dense-12   245.2-264.9   233.4, 40.6       238.1, 27.0    1730   +2.2        +12.1       2
dense-gr   232.8-254.5   224.4, 29.4       224.7, 27.0    63     +13.0       +15.1       6
=========  ============  ================  =============  =====  ==========  ==========  =========

The tree stage's column is the builder's own latency report. The grade's
tree came out with 6 to 9 levels, and its mean after the skew stage is 27.8 ps
under trunk-gr's. Its
clock tree check passes at SS and FF, with the SRAM clock pins at -6.0 to
+13.0 ps from their branch's flops at SS and -1.2 to +14.3 ps at FF against
the check's 15 ps; the skew stage left four of them above its 7 ps aim.
On releases 1.1 and 1.2 the trees arrived with 39.5 and 40.6 ps of spread,
and the skew stage's trim to 27 ps cost setup at SS (1.2: +13.9 to -6.6 ps,
which the ECO stage brought back to +2.2 ps). Detailed routing ended with no
violation on all three. The overflow column counts gcell edges one track over
the 20% reserve at global routing, all with free tracks.

Sign-off
--------

Run make-signoff-3 is ``make gds`` and then ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of ``a8567d0`` with an empty build
folder and the locked limits beside it, at 8 threads (6 minutes and
3 hours 21 minutes, beside CI and the rtl trials below). It rebuilt the three layouts above. A first clone of
``05cc550`` was stopped during release 1.1's sign-off, since CI on that commit
had stopped on release 1.2's bench case ``clear_copy_late``, whose patch no
longer applied to the mended copy enable (``a8567d0`` makes it again). The
run printed::

    FAIL  rtl          4 of 6 items passed, 1878 s
    SIGNOFF FAIL honeyeater_gpd (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS honeyeater_gpd-snapshot_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make eco-signoff: passed
    SIGNOFF PASS honeyeater_gpd_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make grade-signoff: passed
    make signoff: failed

Every own check of the three releases passed with each failing case failing
as it must, and so did equivalence, the testbench on every RTL, the grade's
lock-step check and the views checks. All three final DEFs equal those of the
working build byte for byte.

===============================  ========================  ========================  ========================
Figure                           Release 1.1               Release 1.2               Grade
===============================  ========================  ========================  ========================
Setup, func, SS / TT / FF        +8.0 / +142.3 / +193.5    +10.5 / +150.2 / +201.7   +16.9 / +99.3 / +138.7
Hold, func, SS / TT / FF         +22.4 / +16.9 / +8.6      +26.5 / +17.3 / +10.0     +34.3 / +21.9 / +12.2
Power on the workload, TT        122.9 mW                  122.8 mW                  139.1 mW
Static drop, worse rail          1.26%                     1.26%                     1.41%
SLVT share                       12.9%                     11.1%                     13.3%
Clock insertion and spread, SS   245.1, 27.0 ps            238.1, 27.0 ps            224.7, 27.0 ps
===============================  ========================  ========================  ========================

Release 1.2's hold at FF is +9.996 ps, which rounds to the 10 ps that the
block keeps for the chip's flat timing but lies 0.004 ps under it.

The rtl check on release 1.1
----------------------------

Release 1.1's rtl check paired none of 651 registers of the RTL's arrays
(the extraction engines' section banks, ``bank_limit`` and ``bank_multiple``
among them, their queue pointers, and the header's entry table) with the
final netlist, and then found 4,646 next states and the staging buffers' 16
address and enable pins different. Sign-off's equivalence check of the same
final netlist against the synthesized one passed. Runs rtl-1 to rtl-7, each
``signoff run --only rtl`` with a configuration of their own, narrowed it:

=====  ========================================================  =============
Run    Netlist                                                   rtl check
=====  ========================================================  =============
rtl-1  dense-11 final, working build                             fails (same)
rtl-2  trunk-11 final, RTL of ``e127e1d``                        passes
rtl-3  dense-11 stitched (before placement repair)               passes
rtl-4  dense-11 after detailed placement                         fails
rtl-5  dense-11 after global routing                             fails
rtl-6  new placement, RTL without the staging rule's section     passes
       term, after detailed placement
rtl-7  new placement, RTL without the snapshot mend, after       passes
       detailed placement
=====  ========================================================  =============

The check fails from the placement repair on, and only on this layout: the
same RTL passes before repair, release 1.2's layout of the same mends passes
after it, and two RTLs that each leave out one part of the mends pass after
repair on their own placements. The repair rebuilt 12 cones of logic on
dense-11 (446 on trunk-11, which passed). The equivalence checker proves the
netlist after detailed placement equal to the RTL, with registers free; on
the final netlist it gave no verdict, having found no relation between the
registers without a named reset. Which rebuilt cone the rtl check cannot pair
was not found, so the miss stays open (``signoff/pending``). Release 1.1 is
not delivered.
