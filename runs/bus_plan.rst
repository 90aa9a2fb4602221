Bus plan in the layout
======================

The bus stations were fenced, the long buses held to their layers, and
global routing taken to no overflow. Every run below went from the floorplan
to the final database with ``make route`` at 4 threads, in a build folder of
its own. The runs before ``busplan-4`` are on the RTL of ``f47c543`` and the
later ones on ``ea041bb``, which came in while this work went on. Each RTL
has its own reference run without the bus plan.

Cause
-----

The last routed build ended global routing 9 to 11 gcell edges over the 20%
reserve, by one track each, and the reference run on the new RTL
(``busplan-C``, the flow of ``cbc65ea``) ended 6 over::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    comment: capacity:12 usage:13 congestion:1   bbox = (201.7800, 88.9200) - (202.3500, 89.4900)
    comment: capacity:16 usage:17 congestion:1   bbox = (201.7800, 91.7700) - (202.3500, 92.3400)
    comment: capacity:2 usage:3 congestion:1     bbox = (139.0800, 121.9800) - (139.6500, 122.5500)
    comment: capacity:14 usage:15 congestion:1   bbox = (199.5000, 97.4700) - (200.0700, 98.0400)

The nets named at x 196 to 202 um, y 85 to 98 um were the index station's
outputs on their way to the packer, the vertex station's and bank-side
registers' outputs, the spine registers and the output buffer's entries.
The placer had left the index station and parts of the other stations in a
crowd at y 84 to 93 um, under the north mouth of the third pair channel, and
the index bus ran east through it. The picture (``9_congestion.png``) showed
little demand in the spine below. The nets at x 139 um, y 122 to 128 um were tie cells of the west
pair's write mask pins: placement repair had put 128 of them west of the
field, the nearest free sites, and their nets crossed the west bank on M6,
the only free horizontal layer over a bank (7 tracks a gcell, 2 where an
M6 strap lies).

Fix
---

* The five stations are fenced in the spine at positions worked out from the
  floorplan (``doc/bus_plan.rst``). The bank-side registers take a band along
  each bank row, the capture the middle of the spine, and the vertex, index
  and spine stations take bands beside the capture. With the stations fenced
  and no layers held, global routing ended with no edge over on the old RTL
  (``busplan-2``).
* Tie cells that repair leaves west of the field are fenced below their
  channel's mouth at global routing. Repair rebuilt them at their old places
  until they were marked not to be touched.
* The vertex bus, index bus, bank read data, output beat, staging read data
  and head beat are held to their layers. Held to the plan's exact pairs,
  global routing left 77 edges over, at the staging buffers' east edges and
  the channel mouths. One more layer for three of the buses brought that to
  1 or 2. With placement at 70% on the new RTL, the fences without any layer
  held ended 1 edge over (``busplan-9``) and with the layers held none.
* Placement aims at 70% of the tracks instead of 80%. On the new RTL one run
  at 80% ended 5 edges over and three at 75% ended 1 to 3 over, each by one
  track, in the spine at x 202 um and at the north channel mouths. At 70%,
  ``busplan-7`` ended with none::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in category
    "Global route" are from an earlier global route; build/busplan7/reports/9_congestion_repair.rpt,
    this route's congestion report, holds those old markers.

The first route and the first repair each left one edge over, and the last
incremental route after repair none. Note that the last congestion report
then still holds the earlier marker, as the warning says.

Results
-------

``busplan-7`` is the flow of ``8ac4152`` (its comments were reworded after
the run), and ``busplan-C`` the flow of ``cbc65ea`` without the bus plan,
both on the RTL of ``ea041bb``. Timing is the flow's own extraction
(``reports/11_timing_func_*.rpt``), not sign-off's.

==================================================  ======================  ======================
Figure                                              Before (``busplan-C``)  After (``busplan-7``)
==================================================  ======================  ======================
gcell edges over, first global route                4                       1
gcell edges over, end of global routing             6                       0
detailed routing violations, after the ECO          0                       0
setup at SS                                         +18.2 ps                +1.1 ps
hold at FF                                          +14.3 ps                +11.3 ps
clock arrival at ``clk_core`` registers, SS         223.6 to 248.9 ps       239.9 to 283.8 ps
mean clock arrival at ``clk_core`` registers, SS    235.7 ps                256.3 ps
vertex station centre (x, y um)                     174.0, 62.2             179.8, 69.7
index station centre                                174.1, 90.8             195.8, 73.3
bank-side registers centre                          177.4, 64.4             182.7, 67.0
bank-side capture centre                            193.9, 66.5             197.4, 66.7
spine station centre                                208.8, 66.4             241.0, 63.9
vertex bus on M6 and M7                             2.8%                    95.5%
index bus on M6 and M7                              29.3%                   97.5%
bank read data on M3 to M5                          63.8%                   99.9%
output beat on M4 to M6                             59.7%                   99.2%
staging read data on M4 to M6                       59.3%                   99.8%
head beat on M4 to M7                               77.1%                   99.7%
bus plan check                                      11 misses               pass
==================================================  ======================  ======================

Before the fences the station centres hide a wide spread: the vertex station
covered y 42 to 82 um and the bank-side registers y 40 to 92 um.

Setup at SS fell from +18.2 to +1.1 ps, far under the +20 ps aimed at. The
fences cost it, not the layers: the fences without any layer held read
+0.7 ps (``busplan-9``). The worst paths lie west of the field, which the bus
plan does not touch: the page pins to the input registers, and the engines'
pointers to the head register and the staging buffers' addresses. The clock
tree moved under them. With the stations in the field, its mean arrival at
the ``clk_core`` registers rose from 235.7 to 250 to 256 ps, while the
registers by the page pins are still reached early. Port delays are counted
from that mean, so an input path loses what the mean gains (on the worst
path of ``busplan-7`` the input delay starts at 277.3 ps and the capture
clock arrives at 233.4 ps), and a path from the engines to the page input
launches late and captures early (268.2 ps against 233.1 ps in
``busplan-9``). The clock tree's buffers stay outside the fences, so every
fenced register hangs on a leaf outside its band, and the tree was likely
deepened for them and balanced the rest to match. Guides in place of fences
gave the same global route (``busplan-10``), and fences at a density of 0.5
left 3 edges over (``busplan-11``). On the old RTL with the earlier tree, the fences alone gave
+17.5 ps against +10.4 ps without them (``busplan-2`` and ``busplan-B``), and
holding every bus to its pair then took setup to +2.8 ps (``busplan-3``, same
placement). There the page pin hop fell from +27.2 to +8.8 ps and the index
lanes' hop from +31.1 to +11.0 ps, so those buses and the vertex lanes are
left to the router.

Runs
----

=============  ==========  ============================================================  =========  =========  ========
Run            RTL         Flow                                                          Over, end  Setup SS   Hold FF
=============  ==========  ============================================================  =========  =========  ========
busplan-0      f47c543     ``2462bf3``, no bus plan                                      11         +24.0 ps   +13.5 ps
busplan-B      f47c543     ``bfc7985`` (new clock tree), no bus plan                     20         +10.4 ps   +14.0 ps
busplan-2      f47c543     stations fenced, no layers                                    0          +17.5 ps   +12.3 ps
busplan-3      f47c543     as busplan-2, every bus held                                  0          +2.8 ps    +9.1 ps
busplan-C      ea041bb     ``cbc65ea``, no bus plan                                      6          +18.2 ps   +14.3 ps
busplan-6      ea041bb     as busplan-3 less page input and lanes, placement at 75%      1          -2.2 ps    +11.7 ps
busplan-8      ea041bb     as busplan-6, staging buses also left to the router           3          -2.3 ps    +11.7 ps
busplan-7      ea041bb     as busplan-6, placement at 70% (``8ac4152``)                  0          +1.1 ps    +11.3 ps
busplan-9      ea041bb     as busplan-7, no layers held                                  1          +0.7 ps    +13.3 ps
busplan-10     ea041bb     as busplan-7, stations as guides, stopped after global route  0          -          -
busplan-11     ea041bb     as busplan-10, density 0.5, stopped after global route        3          -          -
=============  ==========  ============================================================  =========  =========  ========

In ``busplan-2`` the west tie cells were fenced but not yet marked not to
be touched, and repair had moved them back west by the end of global
routing. From ``busplan-3`` on they stayed fenced. The figures are the
flow's ``11_timing`` reports from the final database, hold at FF.

Not checked
-----------

* Sign-off was not run on ``busplan-7``, neither its slack nor its layout
  checks, and the integrated build with the other clock tree and ECO work
  has not been made.
* Shift mode was only read from the flow's reports (setup at SS
  +3,674.6 ps, hold at FF +11.3 ps), not by sign-off.
* Each configuration ran once. Runs that differ only in the netlist moved
  the overflow by several edges, so a result of no overflow may not hold on
  the next netlist without the same margin.
* The hook ``tools/hooks/bus_layers.tcl`` is not among the global route
  stage's inputs in the Makefile, so an edit to it alone does not rerun
  global routing.
* The layout tool's congestion report after repair can hold markers of an
  earlier route (GRT-1279); the log's GRT-9010 lines are the ones to read.
* The settings file sets 8 threads, which overrides the 4 given on the
  command line in most stages.
