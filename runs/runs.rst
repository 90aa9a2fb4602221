Runs
====

One row per run that decided something. Slack is at SS with the functional
constraints unless the record says otherwise. Area is standard-cell area. A
dash is a figure the run did not reach.

=================  ==========  ===============  ========  ========  =========  ========  =====  ==========  =======  ======================
Run                Commit      Stage reached    WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)  Cells    Record
=================  ==========  ===============  ========  ========  =========  ========  =====  ==========  =======  ======================
synth-lanes-8      b36e49b     synthesis        -590      -1479     -          -         -      17,929      57,101   ``synth_lanes.rst``
synth-lanes-6      b36e49b     synthesis        -739      -1208     -          -         -      17,312      53,206   ``synth_lanes.rst``
place-8-medium     1d308a7     detailed place   -27       -1.11     -          -         -      19,748      62,696   ``place_first.rst``
place-6-high       609ae13     detailed place   +10.9     0         -          -         -      18,975      56,820   ``place_first.rst``
route-first        ce8bb2d     routed, GDS      +26.6     0         +5.3       3         0      10,642      63,878   ``route_first.rst``
signoff-first      cbc7edb     whole sign-off   +27.4     0         +6.2       -         7      10,674      64,372   ``signoff_first.rst``
grid-m7            ec7465c     routed, IR, DRC  +17.4     0         +5.6       -         -      -           -        ``signoff_first.rst``
grid-macro         c144264     routed, IR, DRC  +7.0      0         +10.8      -         0      -           -        ``signoff_first.rst``
final-1            c144264     whole sign-off   +35.9     0         +6.5       9         0      10,716      64,190   ``signoff_final.rst``
make-signoff-1     8a7778e     make signoff     +35.9     0         +6.5       9         0      10,716      64,190   ``signoff_final.rst``
eco-1              308e203     ECO, routed      +24.0     0         +13.5      9         0      -           -        ``eco.rst``
so-eco-1           308e203     sign-off timing  +35.5     0         +13.2      9         -      -           -        ``eco.rst``
cts-1              88252ce     routed, ECO      +10.4     0         +14.0      -         0      -           66,654   ``clock_tree.rst``
busplan-C          cbc65ea     routed, ECO      +18.2     0         +14.3      6         0      -           -        ``bus_plan.rst``
busplan-7          8ac4152     routed, ECO      +1.1      0         +11.3      0         0      -           -        ``bus_plan.rst``
int-1              252eec9     routed, ECO      +1.1      0         +11.3      0         0      -           -        ``integration.rst``
w1                 3b56c3e     routed, ECO      +35.2     0         +11.3      1         0      -           -        ``integration.rst``
o1                 faf7ac7     routed, ECO      +12.2     0         +12.1      0         0      -           -        ``integration.rst``
release-1.0        34749c0     make signoff     +20.6     0         +11.2      0         0      10,643      63,288   ``release.rst``
e1                 99ce863     routed, ECO      +12.2     0         +12.1      0         0      -           -        ``clock_skew.rst``
release-1.1        be6df4b     make signoff     +20.6     0         +11.2      0         0      10,644      63,288   ``release.rst``
clear-1            d13d061     ECO sign-off     +20.6     0         +11.1      -         0      10,666      63,549   ``eco_snapshot_clear.rst``
release-1.2        ac6a359     make signoff     +20.6     0         +11.1      0         0      10,666      63,549   ``eco_snapshot_clear.rst``
grade-trial-1      21f2bbb     detailed place   -74.6     -2.70     -          -         -      19,054      59,150   ``grade_trial.rst``
grade-trial-2      21f2bbb     routed, ECO      -4.6      -0.009    +12.1      2         -      -           -        ``grade_trial.rst``
grade-trial-3      7c089df     routed, ECO      -0.7      -0.001    +9.1       -         -      -           -        ``grade_rtl.rst``
grade-int-0        5588b2a     routed, ECO      -84.1     -93.6     +12.1      -         -      -           -        ``grade_rtl.rst``
grade-int-1        5588b2a     routed, ECO      +18.4     0         +11.6      -         -      -           -        ``grade_rtl.rst``
grade-so-1         5588b2a     whole sign-off   +25.7     0         +9.4       -         0      11,172      66,443   ``grade_signoff.rst``
grade-so-2         f846f82     whole sign-off   +33.3     0         +7.5       14        0      11,153      66,926   ``grade_signoff.rst``
release-1.3        46fbb7f     make signoff     +33.3     0         +7.5       14        0      11,153      66,926   ``grade_signoff.rst``
grade-hold-1       e25312d     timing sign-off  +19.8     0         +13.8      14        -      -           -        ``grade_signoff.rst``
grade-lanes-1      e25312d     routed, ECO      +16.0     0         +15.1      6         -      -           -        ``grade_signoff.rst``
grade-so-3         e25312d     whole sign-off   +22.5     0         +12.5      2         0      11,121      66,640   ``grade_signoff.rst``
grade-lanes-2      868c873     routed, ECO      +15.9     0         +15.1      4         -      -           -        ``grade_signoff.rst``
grade-lanes-3      327b160     clock tree       +14.6     0         +1.7       -         -      -           -        ``grade_signoff.rst``
grade-chan-1       327b160     routed, ECO      +14.2     0         +15.1      2         -      -           -        ``grade_signoff.rst``
grade-so-4         3a59aaf     make signoff     +22.5     0         +13.6      2         0      11,121      66,645   ``grade_signoff.rst``
grade-so-5         03a7f47     make signoff     +22.5     0         +13.6      2         0      11,121      66,645   ``grade_signoff.rst``
eco                fa301be     routed, checks   +12.7     0         +12.1      6         -      -           -        ``relayout_checks.rst``
eco-t1             fa301be     routed, checks   +6.8      0         +12.1      3         0      -           64,061   ``relayout_checks.rst``
eco-t2             94436c5     routed, checks   +16.0     0         +12.1      6         0      -           64,133   ``relayout_checks.rst``
eco-close          94436c5     make eco-checks  +16.0     0         +12.1      6         0      -           64,133   ``relayout_checks.rst``
release-close      94436c5     make gds         +13.6     0         +9.7       5         0      -           -        ``relayout_checks.rst``
release-t1         94436c5     routed, checks   +4.3      0         +12.1      -         -      -           -        ``relayout_checks.rst``
mend-11            dc54879     routed, checks   +20.4     0         +12.1      5         0      -           63,193   ``mend_signoff.rst``
mend-12            dc54879     routed, checks   +12.7     0         +12.1      3         0      -           62,553   ``mend_signoff.rst``
grade-mend-1       33bc809     routed, checks   +27.4     0         +15.1      11        0      -           66,486   ``mend_signoff.rst``
grade-aim-9        33bc809     routed, checks   +27.4     0         +15.1      11        0      -           -        ``mend_signoff.rst``
grade-aim-7        33bc809     routed, checks   +27.4     0         +15.1      11        0      -           -        ``mend_signoff.rst``
grade-mend-2       ec9db59     routed, checks   +27.4     0         +15.1      11        0      -           66,486   ``mend_signoff.rst``
grade-mend-3       9270436     routed, checks   +17.2     0         +15.1      1         0      -           -        ``mend_signoff.rst``
trunk-11           15c2213     routed, checks   +16.4     0         +12.1      2         0      -           -        ``clock_trunk.rst``
trunk-12           15c2213     routed, checks   +10.4     0         +12.1      1         0      -           -        ``clock_trunk.rst``
trunk-gr           15c2213     routed, checks   +11.5     0         +15.0      8         0      -           -        ``clock_trunk.rst``
so-trunk-11        844079e     whole sign-off   +21.9     0         +9.6       2         0      10,611      62,783   ``clock_trunk.rst``
make-signoff-2     6386fd6     make signoff     +21.9     0         +9.6       2         0      10,611      62,783   ``clock_trunk.rst``
ms2-release-1.2    6386fd6     whole sign-off   +17.0     0         +11.2      1         0      10,695      63,917   ``clock_trunk.rst``
ms2-grade          6386fd6     whole sign-off   +14.8     0         +12.9      8         0      11,115      66,236   ``clock_trunk.rst``
dense-11-0         38afed4     routed, checks   +23.6     0         -          -         -      -           -        ``dense_mend.rst``
dense-11           05cc550     routed, checks   +1.6      0         +12.1      3         0      -           -        ``dense_mend.rst``
dense-12           05cc550     routed, checks   +2.2      0         +12.1      2         0      -           -        ``dense_mend.rst``
dense-gr           05cc550     routed, checks   +13.0     0         +15.1      6         0      -           -        ``dense_mend.rst``
make-signoff-3     a8567d0     make signoff     +8.0      0         +8.6       3         0      10,595      62,349   ``dense_mend.rst``
ms3-release-1.2    a8567d0     whole sign-off   +10.5     0         +10.0      2         0      10,668      64,215   ``dense_mend.rst``
ms3-grade          a8567d0     whole sign-off   +16.9     0         +12.2      6         0      11,139      66,389   ``dense_mend.rst``
d7-11              4f65993     routed, checks   +9.6      0         +10.2      2         0      -           -        ``first_cluster.rst``
d7-12              4f65993     routed, checks   +1.3      0         +14.0      3         0      -           -        ``first_cluster.rst``
d7-gr              4f65993     routed, checks   +11.4     0         +17.0      7         0      -           -        ``first_cluster.rst``
d7-12c             bbbcf7a     routed, checks   +1.8      0         +14.1      4         0      -           -        ``first_cluster.rst``
d7-11c             bbbcf7a     routed, checks   +9.7      0         +13.0      2         0      -           -        ``first_cluster.rst``
d7-grc             bbbcf7a     routed, checks   +10.8     0         +17.0      7         0      -           -        ``first_cluster.rst``
d7-so-12           bbbcf7a     whole sign-off   +3.7      0         +10.1      4         0      10,736      64,378   ``first_cluster.rst``
d7-so-12r          bbbcf7a     whole sign-off   +3.7      0         +10.1      4         0      10,736      64,378   ``first_cluster.rst``
d7-so-gr           bbbcf7a     whole sign-off   +12.5     0         +14.1      7         0      11,263      67,532   ``first_cluster.rst``
=================  ==========  ===============  ========  ========  =========  ========  =====  ==========  =======  ======================

Synthesis slacks are the synthesis tool's estimate before repair; placement
slacks are after repair, with placement parasitics and ideal clocks. Routed
slacks are sign-off's, with extracted parasitics and propagated clocks, hold
at FF. Area is the Liberty cell area for synthesis rows, the layout's design
area with the 22 macros (8,730 um2 of them) for placement rows, and the
layout database's standard-cell area from the route run on. The grid-m7 and
grid-macro rows are trials of the power grid on the RTL of ``f181aab``, whose
slacks are the flow's own reading after extraction (sign-off ran only power,
IR drop, DRC and routing on them); grid-m7 is the first half of ``ec7465c``.
The final-1 row has the RTL of ``f47c543``; the rows from busplan-C on have
the RTL of ``ea041bb``. Rows marked "routed, ECO" give the flow's own
reading of the final database, and the sign-off rows sign-off's. Overflow is the number of gcell
edges over the 20% reserve at the end of global routing, not read for the
runs with a dash.
The grade rows are at 833.3 ps. grade-int-0 is the merge of the page input,
header, index and vertex changes without the pointer loop's, from the
patches that went into ``5588b2a``; grade-int-1 is that commit's patch at 6
threads, and grade-so-1 the same at 8 threads. grade-hold-1 is the grade with
only the ECO change of ``e25312d`` (constraints read again after extraction),
timed by sign-off's timing checks alone; grade-lanes-1 is ``e25312d`` with the
vertex lanes held to M5-M6, and grade-lanes-2 ``868c873`` with the lane registers
fenced west of the bank field; neither was kept. grade-lanes-3 is ``327b160``
with the lane registers held in a wide box (not kept; the flow's worst
slacks after the tree stage's repair), and grade-chan-1 the same commit with the scripts of
``3a59aaf``, the ECO's split of lane nets in a pin channel. grade-so-4 is the
grade's part of ``make signoff`` from a clean clone of ``3a59aaf``, and
grade-so-5 the same from ``03a7f47``, with the mended testbench and the same
layout byte for byte.
mend-11, mend-12 and grade-mend-1 are the three releases laid out from the
RTL with the mends of review rows D1 to D3, grade-aim-9 and grade-aim-7 the
grade with the skew stage's SRAM aim at 9 and 7 ps in a trial settings file,
grade-mend-2 the grade with 7 ps committed, which rebuilt grade-aim-7's DEF
byte for byte, and grade-mend-3 the grade with its port nets kept in repair.
trunk-11, trunk-12 and trunk-gr are the three releases laid out again with
the clock tree's trunk and gate rules and the port nets kept in every
release, so-trunk-11 release 1.1's sign-off on that layout, and
make-signoff-2 ``make signoff`` from a clean clone of ``6386fd6``, which
rebuilt all three layouts byte for byte; ms2-release-1.2 and ms2-grade are
its sign-offs of release 1.2 and the grade.

dense-11-0 is release 1.1 laid out from an intermediate RTL of the dense
cluster mend, uncommitted, whose reorder buffer notice was left unconnected,
with the tree's trunk sizing of ``38afed4``; its slack is the skew stage's.
dense-11, dense-12 and dense-gr are the three releases laid out from the
mended RTL of ``ed06c72`` with the flow of ``05cc550``, whose slacks are the
ECO stage's.

make-signoff-3 is ``make signoff`` from a clean clone of ``a8567d0``, whose
release 1.1 sign-off failed its rtl check alone; ms3-release-1.2 and
ms3-grade are its sign-offs of release 1.2 and the grade. The rtl check's
trials rtl-1 to rtl-7 are listed in the record, not in this table.

The d7 runs lay out the three releases from the RTL of ``e479fbf``: d7-11,
d7-12 and d7-gr with the flow of ``4f65993``, and d7-11c, d7-12c and d7-grc
with the clock tree and channel rules of ``bbbcf7a``, whose slacks are the
ECO stage's. d7-so-12 is ``make eco-signoff`` on d7-12c, whose sign-off
failed its record check alone, d7-so-12r the same sign-off with ``--record``,
and d7-so-gr ``make grade-signoff`` on d7-grc. The trials of the staging rule
(fc-1 to fc-12), run rtl-8, trial sk-1 and the intermediate layouts d7-11b
and d7-12b are listed in the record.
