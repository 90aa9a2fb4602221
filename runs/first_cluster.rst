First cluster after a dry port, and release 1.1's rtl check
===========================================================

With D5's mend an index read could take its staging buffer from the input
only while the reorder buffer read a cluster with no complete one behind it.
Once the port had run dry, and on an idle block, that notice was low, so a
page's first cluster again waited for its segment's end (review row D7). This
record gives the trials that chose the new rule, the three layouts, the
entry that lets sign-off's rtl check pair release 1.1's netlist, and the
sign-off. The bench runs are the testbench's own (``tb/README.rst``). Layouts
run at 8 threads in the working build folder.

The fault
---------

``first_cluster`` was written for this fault (commit ``765d539``). On the
RTL of ``2915dd8`` and on that of ``e479fbf``, at 937.5 and 833.3 ps alike:

=================================  =====================  =====================
Figure                             RTL of ``2915dd8``     RTL of ``e479fbf``
=================================  =====================  =====================
shape A, first beat to first beat  93                     61
shape B                            61                     50
A page behind B pages, rt 90       88, gap 50             61, gap 23
rt 100                             93, gap 65             61, gap 33
rt 120                             93, gap 85             61, gap 53
``dense`` a, b, c                  1.0000 each            1.0000 each
``workload``, shape A              1.0000, 48 cycles      1.0000, 48 cycles
``round_trip`` 67, 78              1.0000, 1.0000         1.0000, 1.0000
=================================  =====================  =====================

Gaps are runs of idle output edges, and the bench's limit is the round trip
less 67. The RTL of ``e127e1d``, before D5's mend, gives the same figures as
``e479fbf`` in ``first_cluster`` and fails ``dense``.

Trials of the rule
------------------

Each trial changed the condition under which a lost index read drops
``page_ready`` and ran a probe of ``first_cluster``'s cases (not committed),
``dense``, ``workload`` and ``round_trip`` at 937.5 ps on a scratch build.
"Notice" is the reorder buffer's, registered twice on its way to the page
input, and every trial kept the rule that the read's section is not the last
of its segment. Where a trial was run with several settings, the table gives
the range.

=====  ============================================================================  ======  ===========  ===========  ====================  ===========
Run    Steal while                                                                   A, B    dense b      dense c      gaps at 90, 100, 120  workload
=====  ============================================================================  ======  ===========  ===========  ====================  ===========
fc-1   no complete cluster waits                                                     61, 50  1.0000       0.9563       23, 33, 53            -
fc-2   fc-1, for the read of the next cluster to publish only                        61, 50  0.9820       0.9667       23, 33, 53            1.0000
fc-3   D5's notice, or fc-2                                                          61, 50  0.9918       0.9376       23, 33, 53            1.0000
fc-4   D5's notice, or fc-2 with the port drained                                    61, 50  0.9918       0.9376       25, 33, 53            1.0000
fc-5   fc-4, and the next cluster's vertices written                                 69, 50  0.9991       0.9426       25, 41, 61            -
fc-6   fc-1, for a page's first cluster only                                         61, 50  0.9785       0.9758       23, 33, 53            0.9998
fc-7   fc-4, in a segment that followed an idle input edge                           61, 50  0.9785       0.9758       25, 33, 53            0.9998
fc-8   fc-4, at most 6 steals a segment (4: A 87; 8: c 0.9819)                       61, 50  0.9982       0.9944       25, 33, 53            1.0000
fc-9   fc-4, one steal per 8, 10 or 12 edges, 15 saved at most                       61, 50  0.985        0.970-0.975  25, 33, 53            1.0000
fc-10  fc-4, D5's notice only within 8, 16 or 24 beats of the cluster's end          61, 50  0.982-0.985  0.937-0.977  25, 33, 53            0.996-0.999
fc-11  fc-1, where the port has fewer beats left than the segment plus 16, 24 or 32  61, 50  1.0000       0.9563       23, 33, 53            0.9998-1.0
fc-12  fc-1, for a cluster whose output repays its stolen slots                      61, 50  1.0000       1.0000       23, 33, 53            1.0000
=====  ============================================================================  ======  ===========  ===========  ====================  ===========

Dense stream c decided it. Its clusters take 28 input beats and give 32
output beats, so a segment of two leaves the input eight beats to spare, and
the reads of a segment's first cluster would take about eleven. A cluster is
complete only after its last read, so a few stolen slots bring it no
earlier, and once the port has run dry a rule that steals where waiting
would leave it idle settles with every read stolen and three idle edges a
segment (fc-1, fc-3, fc-11). Budgets and rates (fc-8, fc-9) avoid that state
but leave the port short once, before the second segment, because the first
cluster now comes out early. fc-12 asks instead whether the cluster can
afford the slots: its output beats must cover its input beats and its delta
beats again, which the header parser works out from the record. Shapes A and
B qualify, dense clusters never do, and with them the input runs ahead of
the port as it did before D1's mend.

After fc-12, ``make -f tb/bench.mk bench`` passed every run at 937.5 ps with
``BENCH_MISSES`` empty, ``make eco-bench`` passed release 1.2's runs, and
the grade's bench passed ``first_cluster``, ``dense``, ``workload`` and
``round_trip`` at 833.3 ps on its patched RTL.

Release 1.1's rtl check
-----------------------

On the layout of dense-11 sign-off's rtl check paired none of 651 registers
of the RTL's unpacked arrays (the extraction engines' banks and queue
pointers, the header's entry flags), and 4,646 next states then differed.
The RTL reader takes such arrays as memories and names each bit by word
(``bank_limit[9][7]``), where synthesis keeps the array's indices
(``bank_limit[0][1][0]``), so the check paired them by structure alone, and
that failed after placement repair on this layout only. Sign-off's help
gives the remedy for registers that the equivalence checker proves: list
them as retimed. With the entry, run rtl-8 (``--only rtl`` on the same
layout and RTL, 4 jobs) passed 7 of 7 items in 730 s, with 82 of 49,626
compare points resting on the random cycles. Releases 1.1 and 1.2 carry the
entry; the grade's RTL names those arrays differently, and its check passed
without it.

Layouts
-------

The d7 runs lay out the three releases from the RTL of ``e479fbf``. Slacks
are the ECO stage's (SS setup, FF hold), insertion and spread the skew
stage's at SS, and overflow the gcell edges one track over the 20% reserve at
global routing. Detailed routing ended with no violation in every run.

======  ===========  ==============  ==============  =====  =========  ========  ========
Run     Flow         Before skew     After skew      Swaps  Setup, SS  Hold, FF  Overflow
======  ===========  ==============  ==============  =====  =========  ========  ========
d7-11   4f65993      223.3, 40.3 ps  225.2, 31.3 ps  773    +9.6 ps    +10.2 ps  2 edges
d7-12   4f65993      248.2, 45.5     250.4, 28.7     791    +1.3       +14.0     3
d7-gr   4f65993      226.6, 36.3     227.7, 27.0     251    +11.4      +17.0     7
d7-12b  aims 27, 12  240.9, 38.0     241.3, 27.0     130    +1.8       +14.1     4
d7-11b  aims 27, 12  223.3, 40.3     228.3, 27.0     -      +9.7       +12.8     2
d7-12c  bbbcf7a      240.9, 38.0     241.7, 26.0     225    +1.8       +14.1     4
d7-11c  bbbcf7a      223.3, 40.3     227.7, 27.9     1646   +9.7       +13.0     2
d7-grc  bbbcf7a      226.6, 36.3     228.3, 25.0     612    +10.8      +17.0     7
======  ===========  ==============  ==============  =====  =========  ========  ========

Runs d7-12b and d7-11b had the flow of ``bbbcf7a`` with the skew stage's
earlier aims (27 ps of spread, 12 ps of SRAM offset). The report with d7-11b's swap
count was overwritten by the next run.

On d7-11, d7-12 and d7-gr, ``--only slack,rtl`` gave setup at SS of +14.9,
+4.5 and +12.8 ps and hold at FF of +11.0, +11.7 and +14.1 ps. Every item
of the rtl check passed on all three, release 1.1's with its retimed entry,
whose check then failed only on the pending row of its earlier failure
(``nothing fails under the pending row``); the row is gone. On d7-11c the
check passed 7 of 7 items (766 s). The
ECO stage now repairs hold to 14 ps (17 on the grade), and on d7-11 one
endpoint stayed at +10.2 ps after its rounds. The project's own checks found
three misses on the releases:

* Release 1.2's tree came out with an extra top level: the builder's first
  branch fed only three buffers, and the trunk's mean late arrival was 274.0
  ps on the placement estimate, against 245.4 and 247.9 ps on d7-11 and
  d7-gr, whose first branches fed five loads. The skew stage then slowed the
  early end until the mean insertion at SS was 250.4 ps, over the plan's 250.
  The tree stage now moves the loads of a first branch with three loads or
  fewer to the root's net and removes it if the mean arrival comes forward
  (302.1 to 281.0 ps on d7-12b, 267.9 ps once the root was sized), and no
  swap may take the mean past 247 ps.
* Release 1.1's spread stopped at 31.3 ps with both ends stuck, the early
  one behind the reorder buffer's west gate copy. Where both ends are stuck
  the stage now tries branches of up to 1,000 registers too.
* Release 1.1's vertex lanes ran 9.3 um into the south channel of vertex
  pair 0, as the grade's had on an earlier layout. The releases' ECO now
  splits such nets at the spine's west mouth, as the grade's did.

On d7-12b release 1.2 passed all its own checks. Release 1.1's d7-11b passed
the bus plan and the clock tree at SS, but at FF its spread was 30.8 ps and
four north-row SRAM clock pins stood 15.3 to 18.0 ps from their branch: the
skew stage times SS alone. The aims went to 25 ps of spread and 7 ps of SRAM
offset (the grade's SRAM aim, now the releases' too), which is the flow of
``bbbcf7a``. With it:

* d7-12c: ``make eco-checks`` passes every check. Clock tree at SS mean
  241.7 ps and spread 26.4 ps, at FF spread 19.0 ps.
* d7-grc: ``make grade-checks`` passes every check. Clock tree at SS mean
  228.3 ps and spread 25.1 ps, at FF spread 20.4 ps.
* d7-11c: the bus plan and every other check pass, but the clock tree check
  fails at FF (spread 30.8 ps between ``u_rob.tag_busy[11]`` and
  ``u_rob.current_beat[5]``, and three north-row SRAM clock pins 15.6 to
  18.2 ps from their branch) and at SS on one register's clock slew of 60.0
  ps after an RVT swap. This is open (``signoff/pending``,
  ``release_1_1_clock_tree``). Timing the skew stage at FF as well, and
  keeping its swaps within the clock slew limit, were not tried in a layout.

Trial sk-1 ran the skew stage on d7-11c's routed database with the RVT
flavour left out (scratch copy, not committed) and the clock tree check on
its output: the slew miss went, but at FF the spread was 30.2 ps and the same
three SRAM pins stood 15.7 to 18.3 ps from their branch. Those pins read
about twice their SS offset at FF (+9.3 ps at SS for the worst), so an aim at
SS alone does not hold them. Trial sk-2 ran the same stage a second time at
FF on d7-11c's trimmed database (aims 29 and 14 ps, no mean cap; scratch
copy): 8 swaps, two of them leaf buffers with about 90 north-row registers,
made the check pass at FF (spread 28.8 ps), but at SS the spread grew to
36.8 ps and 19 SRAM clock pins of the north row fell 16.0 to 24.0 ps behind
their branch. A flavour swap moves a path about two to three times as far at
SS as at FF, while the SRAM pins' lag at FF comes from their long clock wires,
which scale far less between corners. So flavour swaps alone cannot balance
both corners here; shorter wires to the SRAM clock pins (their gates and
leaf buffers placed at the pins) are the likely remedy, and were not tried.

On d7-11c the ECO split one net of the vertex lanes (``_007475_``) at the
spine's west mouth, and both halves routed in no channel. On d7-12c and
d7-grc it found none to split.

Sign-off
--------

The sign-offs ran in the working build folder on the layouts of ``bbbcf7a``,
one whole run at a time, at 6 jobs.

Run d7-so-12 is ``make eco-signoff`` on d7-12c (54 minutes, beside CI). Every
step after the sign-off passed: equivalence of the stitched netlist and its
case, the testbench on both RTLs and its cases, every own post-layout check
with its cases, and the views with their check. Sign-off printed::

    FAIL  record       24 of 26 items passed, 0 s
    SIGNOFF FAIL honeyeater_gpd-snapshot_clear (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The two figures are release 1.2's bench counts of clearing and plain
snapshots, 42 and 11 against 39 and 13 in ``runs/signoff.csv``, which moved
with the RTL; every bench run passed. Run d7-so-12r is the whole sign-off
again on the same layout with ``--record`` (40 minutes, beside the grade's
steps after its sign-off), which renewed release 1.2's figures in
``runs/signoff.csv`` and printed::

    SIGNOFF PASS honeyeater_gpd-snapshot_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal d7-so-12's.

Run d7-so-gr is ``make grade-signoff SIGNOFF_ARGS=--record`` on d7-grc.
Sign-off printed::

    SIGNOFF PASS honeyeater_gpd_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make grade-signoff`` passed (62 minutes): every own check with its failing
case, the clock tree at SS and FF included, the lock-step check and its
case, equivalence of the stitched netlist and its case, and the views with
their check. The grade's LEF equals release 1.2's byte for byte.

=====================================  ===============================  ===============================
Figure (sign-off)                      Release 1.2, d7-12c              Grade, d7-grc
=====================================  ===============================  ===============================
Setup, func, SS / TT / FF              +3.7 / +134.1 / +192.0 ps        +12.5 / +93.5 / +130.2 ps
Hold, func, SS / TT / FF               +32.2 / +20.4 / +10.1 ps         +32.6 / +24.4 / +14.1 ps
Shift, setup SS and hold FF            +3,691.7 ps, +10.1 ps            +3,729.2 ps, +14.1 ps
Power on the workload at TT            124.0 mW (SRAMs 93.2)            139.8 mW (SRAMs 104.5)
Static drop, worst rail                1.26%                            1.41%
Cells after synthesis                  51,764                           53,376
Mutants caught, all and control        26 of 30, 19 of 20               26 of 30, 18 of 20
Coverage, lines and branches           100%, 100%                       100%, 99.8%
=====================================  ===============================  ===============================

The mutants that survive are those of run make-signoff-3 on each level.
Release 1.2's hold at FF in sign-off, +10.1 ps, is 4.0 ps under the ECO
stage's reading of +14.1 ps, into the same kind of SRAM write data pin as
before, so the 2 ps that the ECO now adds kept it at the 10 ps for the chip
with 0.1 ps to spare. ``make signoff`` was not run, since release 1.1's
clock tree check fails on d7-11c, and the release runs of sign-off
(``--release``) were not run on these layouts.
