Clock trunk, clock gate flavours and kept port nets
===================================================

Release 1.1's layout of run ``mend-11`` and the grade's of run
``grade-mend-3`` missed the clock tree plan's mean insertion at SS (256.7 and
262.0 ps against 250 ps), while release 1.2's ``mend-12`` met it (248.4 ps).
The repair stage kept the grade's port nets dont-touch through a switch of
its own, which took in the supply ports, and the final stage freed the supply
nets again before tying the fill. This record reads the trees, gives the
runs that chose the two clock tree rules of ``flow/cts.tcl``, and lays all
three releases out again with them and with the port nets kept in every
release. All runs are in one build folder on this machine; the layouts run at
8 threads, the trials at 4.

Where the insertion goes
------------------------

Run ``ct-paths`` walked each tree of the three final databases from the
``clk_core`` pin at SS, with parasitics extracted, and counted the sinks by
their chain of cells. On ``mend-11`` and ``grade-mend-3`` every register's
clock passes the root ``BUFx24`` at the pin, which drives a single cell, and
then a ``BUFx8`` with three or four loads near the die's centre. On the
grade the ``BUFx8`` takes 36.8 ps (44.3 to 81.1 ps) and its wires to the
next level 8 to 12 ps more, one of them 76 um east to the reorder buffer's
coarse gate. On ``mend-12`` the builder had put a ``BUFx24`` there (30.3
ps), and the rest of the chains were alike: eight cells to most registers,
two of them clock gates, with the builder's own ``BUFx24`` at the root of
each coarse gate's net.

Trials
------

Each trial builds the tree alone on the placed database of the layout named,
with the flow's options, and reads the mean arrival of the core registers at
SS on the placement estimate. The ``ct-gates`` trials on release 1.1 ran on
its database placed again with this record's repair stage, where the tree
alone came out as on ``mend-11``'s (258.7 ps, and the builder's own report
256.7 to 277.6 ps on both).

=============  ===============  =====================================================  ============
Run            Placed layout    Change to the tree stage                               Mean at SS
=============  ===============  =====================================================  ============
ct-bufs-0      mend-11          none                                                   258.7 ps
ct-bufs-1      mend-11          no ``BUFx8`` in the buffer list                        268.9 ps
ct-bufs-2      mend-11          ``BUFx16f`` at the roots                               293.5 ps
ct-bufs-3      mend-11          ``BUFx12`` at the roots                                273.8 ps
ct-bufs-4      mend-11          slew aim of 50 ps at the registers                     284.2 ps
ct-gates-0     mend-11          gates given SLVT before the tree                       258.7 ps
ct-gates-1     mend-11          LVT and RVT gates barred while the tree is built       255.3 ps
ct-bufs-5      grade-mend-3     none                                                   259.0 ps
ct-bufs-6      grade-mend-3     no ``BUFx8`` in the buffer list                        276.2 ps
ct-gates-2     grade-mend-3     gates given SLVT before the tree                       249.9 ps
=============  ===============  =====================================================  ============

Without ``BUFx8`` the builder added a level, and with smaller roots each
gated net's root became the slowest stage, so the buffer list and the roots
stay. The builder sizes the clock gates by their loads and picks their
flavours again: in ``ct-gates-0`` it put 618 of the 2,319 gates that had
been given SLVT back to LVT or RVT, and the tree came out as before, so the flavours are barred while it
builds instead (``ct-gates-1``: all but 41 ``ICGx1`` gates SLVT).

Run ``ct-trunk`` gave the ``BUFx8`` below the root of ``grade-mend-3``'s
routed database the size ``BUFx24`` in place, with the same parasitics:
the mean insertion at SS fell from 262.0 to 251.4 ps. Every register passes
that cell, so the shift is common to the whole tree. ``flow/cts.tcl`` now
gives ``BUFx24`` to each cell from a clock's pin to its first branch once
the tree is built, and bars the LVT and RVT gates while it builds.

Layouts
-------

The three releases were laid out again with both rules and with the port
nets kept in every release's repair stage, from the stages whose inputs had
changed (the flow of commit ``15c2213``; ``e078916`` changes two comments
of ``flow/cts.tcl``). Keeping the port nets moved nothing before the tree in
release 1.1 as far as the tree builder's report shows: with the old tree
stage it read 256.7 to 277.6 ps on the new placement as on ``mend-11``'s.
The grade kept its port nets already, and its tree stage gave the same
report on ``grade-mend-3``'s placed database as in ``trunk-gr``.

==============  ============  ===========  ===========  ========  ==================  =====================
Run             Release       ECO setup    ECO hold     Overflow  Mean insertion, SS  Own checks
==============  ============  ===========  ===========  ========  ==================  =====================
trunk-11        1.1           +16.4 ps     +12.1 ps     2         246.3 ps            all pass
trunk-12        1.2           +10.4 ps     +12.1 ps     1         233.4 ps            all pass
trunk-gr        grade         +11.5 ps     +15.0 ps     8         252.5 ps            clock tree fails at SS
==============  ============  ===========  ===========  ========  ==================  =====================

ECO setup is at SS and ECO hold at FF, as the ECO stage's last round reads
them. Overflow is the gcell edges left one track over the 20% reserve after
global routing, all with free tracks; detailed routing ended with no
violation in all three. The mean insertion is the clock tree check's, on the
final database at SS. The trunk rule gave ``BUFx24`` to one cell in release
1.1 and the grade (a ``BUFx8`` and a ``BUFx16f`` below the root) and to
none in release 1.2, whose builder had put a ``BUFx24`` there.

The skew stage read, at SS on the routed database:

==============  ====================================  ====================================  =======
Run             Before: spread, mean, worst SRAM      After: spread, mean, worst SRAM       Swaps
==============  ====================================  ====================================  =======
trunk-11        29.1 ps, 246.1 ps, 17.9 ps            26.9 ps, 246.3 ps, 11.9 ps            37
trunk-12        38.5 ps, 232.5 ps, 22.2 ps            27.0 ps, 233.4 ps, 11.6 ps            337
trunk-gr        36.0 ps, 250.6 ps, 17.4 ps            27.0 ps, 252.5 ps, 6.9 ps             841
==============  ====================================  ====================================  =======

With every gate SLVT the stage can no longer make a late gate faster, and at
each release's late end it printed that no cell on the way to the root could
move it. It narrows the spread by slowing the early end, which raises the
mean: by 1.9 ps on the grade, which stood at 250.6 ps before the stage. The
grade's miss of the plan's 250 ps, by 2.5 ps, stays in ``signoff/pending``.

Release 1.1's own checks (``make signoff-checks``) passed: clock spread 26.9
ps at SS and 25.2 ps at FF, SRAM clock pins within -4.4 to +11.9 ps of their
branch at SS. Release 1.2's (``make eco-checks``) passed, with spread 27.0 ps
and mean insertion 233.4 ps at SS. The grade's (``make grade-checks``)
passed but for the clock tree's mean insertion at SS (252.5 ps); spread 27.0
and 24.7 ps at SS and FF.

Sign-off
--------

Release 1.1's whole sign-off ran first in the working build folder (run
``so-trunk-11``, ``signoff run signoff/honeyeater_gpd.toml -j 6 --record``
at ``844079e``, 36 minutes beside the other two layouts). Then run
``make-signoff-2`` was ``make gds`` and then ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of ``6386fd6`` with an empty build
folder and the locked limits beside it (11 minutes and 2 hours 37 minutes at
8 threads, the first beside ``so-trunk-11``'s end). It laid out all three
releases again from synthesis, and each final DEF
equals the working folder's byte for byte (``22a96521`` release 1.1,
``195eafc5`` release 1.2, ``d4be0dc0`` the grade, by MD5). Its release 1.1
figures equal ``so-trunk-11``'s. As printed:

.. code-block:: text

   SIGNOFF PASS honeyeater_gpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS honeyeater_gpd-snapshot_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS honeyeater_gpd_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: failed

===========================  ============================  ============================  ============================
Figure                       Release 1.1                   Release 1.2                   Grade
===========================  ============================  ============================  ============================
Setup, func, SS / TT / FF    +21.9 / +156.3 / +205.6 ps    +17.0 / +139.4 / +192.5 ps    +14.8 / +94.6 / +134.9 ps
Hold, func, SS / TT / FF     +27.0 / +18.5 / +9.6 ps       +23.6 / +18.3 / +11.2 ps      +36.0 / +22.7 / +12.9 ps
Setup shift SS, hold FF      +3,727.3 ps, +9.6 ps          +3,740.0 ps, +11.2 ps         +3,766.5 ps, +12.9 ps
Port registers from mean     17.0 ps                       17.1 ps                       16.5 ps
Clock skew (sign-off)        27.5 ps                       26.7 ps                       26.4 ps
Power at TT, SRAMs in it     123.5 mW, 93.0 mW             123.4 mW, 93.0 mW             139.0 mW, 104.3 mW
Static IR drop               1.26% (estimate)              1.26% (estimate)              1.41% (estimate)
Coverage, lines / branches   100% / 100%                   100% / 100%                   100% / 99.8%
Mutants, all / control       26 of 30 / 19 of 20           26 of 30 / 19 of 20           26 of 30 / 18 of 20
Cells after synthesis        50,913                        50,583                        53,177
SLVT share                   14.4%                         12.8%                         12.6%
===========================  ============================  ============================  ============================

Release 1.1's hold at FF, +9.6 ps from ``u_rob.vertex_write_data[377]``
into vertex bank 13's write data, is 0.4 ps under the 10 ps that the block
keeps for the chip's flat timing, where the ECO stage had read +12.1 ps; it
is listed in ``signoff/pending`` and not mended, since release 1.1 is not
delivered. Release 1.2's setup at SS fell from +23.0 ps (``so-mend-12``) to
+17.0 ps and its hold at FF rose from +10.9 to +11.2 ps.

In the same run release 1.1's own checks on the final layout passed, and so
did release 1.2's (``eco-checks``), each failing case failed as it must,
equivalence of release 1.2's stitched netlist passed and its case found
``cluster_valid`` different, release 1.2's LEF equals release 1.1's byte for
byte with every Liberty pin and arc as in release 1.1, and the views check
passed on both with each of its cases failing on its own fault. The
release 1.2 part printed ``make eco-signoff: passed``.

The grade's part ended ``make grade-signoff: failed`` on two targets: its
own clock tree check at SS (mean insertion 252.5 ps against the plan's 250
ps, the one miss among its checks) and, through it, the clock tree's failing
case, which moves one register late and must then fail on skew alone
(``the check did not fail on skew alone at every corner``). Every other
target passed: the testbench on the grade's RTL, the lock-step check with
release 1.2's and its case, equivalence and its case, the views and their
check with each case failing as it must, and the grade's LEF equal to
release 1.2's byte for byte. The grade's worst setup path at SS is
``cluster_ready`` into ``u_rob.u_output.port[257]`` (+14.8 ps, against
+22.7 ps on ``so-mend-grade``).

The rows ``ms2-release-1.2`` and ``ms2-grade`` of ``runs/runs.rst`` are the
release 1.2 and grade sign-offs of this run; ``runs/signoff.csv`` is the
clean clone's, written by its three ``--record`` runs.

Release runs
------------

After ``make signoff``, in the same clone and on the same build, the release
run of sign-off on release 1.2 (``signoff run
signoff/honeyeater_gpd_snapshot_clear.toml --release -j 6 --out
build/signoff_release_12``, 26 minutes) compared the 26 recorded figures
and printed:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS honeyeater_gpd-snapshot_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's release run followed (``signoff run
signoff/honeyeater_gpd_1200.toml --release -j 6 --out
build/signoff_release_gr``, 28 minutes):

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS honeyeater_gpd_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 had no release run, since it is not delivered.
