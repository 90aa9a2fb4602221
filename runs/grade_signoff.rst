Sign-off of the 1,200 MHz grade
===============================

.. image:: pictures/grade_routed.png
   :width: 600
   :alt: the grade's routed block, the same floorplan as the released one

The grade was built from its RTL to GDS with ``make grade-gds`` (8 threads)
and signed off with ``signoff run signoff/honeyeater_gpd_1200.toml``, then
checked with the project's own post-layout checks (``make grade-checks``).

First run
---------

Run ``grade-so-1`` (commit ``5588b2a``, repair aimed 10 ps past the clock)
failed three checks besides the testbench's run that stays open:

* ``sdc``: the constraints set the core period to 833.333 ps, above the
  specification's 0.83333 ns, and the grade's design file still named the
  released functional SDC as the flow's. The period is now 833.33 ps, and
  ``eco/design_json.py --sdc`` names the grade's SDC.
* ``rtl``: 496 registers of the final netlist differed from the RTL as
  sign-off reads it, all in the index decoder. Its carry registers were
  declared ``[9:1]``, which sign-off's reader numbers from 0, so every bit was
  paired with its neighbour. The equivalence checker proved the same final
  netlist equal to the RTL. The registers are now declared ``[8:0]`` with the
  same contents.
* ``gatesim``: the final netlist's run of ``clear_intervals`` seed 1 fails as
  the synthesized one does, and now has its own pending row.

Hold at FF read +9.4 ps in sign-off against +12.1 ps in the flow, so the
grade's hold repair now aims at 15 ps.

Second run
----------

Run ``grade-so-2`` (commit ``f846f82``, build at 8 threads, 26.7 minutes of
sign-off) printed::

    PASS  sdc          21 of 21 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        45 of 45 items passed
    OPEN  bench        15 of 16 items passed
            fail run/test=clear_intervals,seed=1: BENCH FAIL: 1 errors, after: ERROR at 10432.800 ns,
            core edge 12509: bench: only 34 clearing and 7 plain snapshots were taken
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    SIGNOFF OPEN honeyeater_gpd_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record

=========================================  ============================  ===================
Figure                                     SS / TT / FF                  Flow's own reading
=========================================  ============================  ===================
Setup, functional (ps)                     +33.3 / +106.7 / +144.4       +23.6 / +95.8 / +133.8
Hold, functional (ps)                      +31.9 / +19.7 / +7.5          +34.4 / +22.8 / +15.1
Setup, shift, SS and FF (ps)               +3,755.0, +3,856.2            +3,706.2, +3,827.4
Clock insertion, core (ps)                 247.5 / 189.9 / 159.4         -
=========================================  ============================  ===================

The worst hold path at FF runs from ``scan_in[6]`` into the scan input of
``u_regs.u_core.counter[167]``, whose clock arrives 20.7 ps after the
register that sign-off takes as the port reference at FF alone. The flow
picks its reference over both corners and repaired that path to more than
15 ps. Power on the workload is 138.0 mW (103.8 mW of it the SRAMs'), static
IR drop 1.39% (9.8 mV) on the worse rail, 53,689 cells after synthesis and
66,926 standard cells placed, 12.5% of them SLVT. DRC found no marker outside
the kit's stock rules, and the router none. Global routing ended with 14
gcell edges one track over the 20% reserve.

The project's own checks on the same layout (``make grade-checks``):

::

    FLOORPLAN CHECK PASSED (grid stage, 56.59% utilization; stitched stage)
    SHIFT PASS 16 chains, 2970 shifts
    XPROP PASS 12 control outputs known for 400 clk_core and 160 clk_ahb cycles
    cells: SLVT 12.5% of standard cells (limit 35%)
    port-clock func fast clk_core: 833 port registers, worst 14.8 ps from the mean, limit 30 ps
    MISS bus vertex lanes: 1.7 um in the vertex pair 0 south channel, which it is not planned to cross
    MISS clk_core: skew 34.4 ps over 30 ps (u_extract.index_shift_data[4] at 234.9 ps, u_rob.slot_free[4] at 269.3 ps)
    MISS clk_core: SRAM clock pin u_rob.g_vertex_bank[14].u_bank.u_macro/rclk +22.0 ps from the flops of branch south
    CLOCK TREE FAIL slow: 6 misses
    CLOCK TREE FAIL fast: 1 misses

The clock tree left the routing stages with 40.1 ps of spread at SS, and the
skew stage took it to 34.4 ps but found no cell on the way to the root of
either end that a flavour swap could move. In run ``grade-int-1``, with the
same RTL before the hold and constraint changes, the spread after the skew
stage was 28.3 ps, so the tree's quality moved with the placement. The bus
plan miss is one net of the vertex lanes, which the router takes freely. The
hold margin, the clock tree, the bus plan and the global route are open in
``signoff/pending``.

The rest of ``make grade-signoff``, run target by target on the same layout:

::

    grade-lockstep: 18 runs on each side; traces: 18 same, 0 differ, 0 missing
    grade-lockstep-case: the check failed on the late ahb:irq, at its first changed edge, as it must (4 runs differ)
    grade-equiv: Verdict EQUIVALENT on the stitched netlist
    grade-equiv-case: the proof found cluster_valid different without its gate, as it must
    lef: build/grade_1200/flow/views/honeyeater_gpd.lef equals build/eco/views/honeyeater_gpd.lef byte for byte
    VIEWS CHECK PASS
    views-check-case carry_arc_changed: failed on its fault as it must (and the four other views cases)
    signoff-checks-cases: failed: signoff-bus-plan-case signoff-clock-tree-case
    eco-lef-case: failed on page_data[17] as it must

The cases of the bus plan check and the clock tree check cannot show on the
grade's layout that each check fails on its own fault alone, because both
checks already miss there. Every other case failed its check as it must.

Third run
---------

Run ``grade-so-2`` left four of the project's own aims missed. Each was read
on its layout before any change, and three changes went into commit
``e25312d``, all of them grade settings (``flow/grade_1200.tcl``):

* Hold at FF. The ECO stage read its constraints before it extracted the
  routed wires, and so picked the register that they take as the port
  reference (the one nearest the mean clock arrival) without them:
  ``u_rob.current_beat[0]``, whose clock arrives 9.5 ps later at FF than
  that of the register sign-off picks. The ECO stage read the path from ``scan_in[6]`` at +18.2 ps where sign-off read
  +7.5 ps. Read again after extraction, the same database gave +8.4 ps on
  that path. The grade's ECO now reads its constraints again after
  extraction. Run ``grade-hold-1`` (that change alone, from the RTL, 8
  threads) ended the ECO with hold at FF +15.1 ps in the flow's reading and
  +13.8 ps in sign-off's timing checks (``--only timing``), setup at SS
  +19.8 ps.
* Clock tree. On run ``grade-so-2``'s layout the placed tree spread over
  25.8 ps at SS and the routed one over 40.1 ps: after routing and the skew
  stage, the median of the extraction unit's registers lay 9.3 ps earlier
  than placed, and the reorder buffer's 0.1 ps. The skew stage swapped 48
  cells and then refused the three swaps left at the early end, because the
  spread grew by 0.02 to 0.06 ps: the next register at that end lay within
  hundredths of a picosecond, and a flavour's input capacitance moves the
  cell's siblings. Trials of the stage on ``grade-so-2``'s routed database:
  with up to 16,000 registers behind a swapped cell, 28.8 ps and SRAM pins
  within 16.3 ps; with a tolerance of 0.1 ps on the spread for a swap that
  moves its own end by 0.2 ps, 27.0 ps and 14.3 ps. The layout tool's own
  repair of routed trees, timing-driven and not, undid its rounds on the core
  clock and left its spread at 40.1 ps. The stage now takes the tolerance,
  never swaps a cell back, and brings an SRAM clock pin that nothing on its
  own way can move nearer its branch's flops from their side.
* Global routing. 47% of the clock wire lay on M2 and M3, since the layer
  range for clock nets holds only the nets between clock cells. Held to M4
  to M7 as well, the leaf nets left 8 gcell edges over the reserve after the
  first passes and 2 after repair, against 23 and 14 (a trial from
  ``grade-so-2``'s tree); the routed spread before the skew stage was 39.3
  against 40.1 ps. More rounds of overflow removal gave the same 23 edges.
* Bus plan. The lane nets in the channel are driven from the centre below
  the spine's south edge and reach the spine over vertex pair 0. Held to
  their pair M5-M6, they took three nets into the channel on M5 and 6 gcell
  edges over the reserve (run ``grade-lanes-1``). A reroute of such nets with
  obstructions over the channels left 1,519 bank pins reachable only through
  the obstructions, and the router's violations rose to 81,421 before it was
  stopped. Neither was kept. After run ``grade-so-3``, a third trial (run
  ``grade-lanes-2``, commit ``868c873`` with a trial fence in the bus plan
  script, not committed) held the 458 lane registers in a fence from 20 um
  west of the bank field to the first vertex column, between the south
  bank-side band and the capture. The bus plan
  check then passed, with no lane wire in any channel, but the tree builder
  put one more buffer level at the root, over all 14,852 registers (20.5 ps
  later at the placed median, 7 to 9 levels): mean insertion 265.3 ps at SS
  against the plan's 250 ps, which the clock tree check failed, and 4 gcell
  edges over the reserve. It was not kept either; the fence with a tree that
  keeps its depth is the next step for the channel.

Run ``grade-so-3`` (commit ``e25312d``, build at 8 threads, ``make
grade-signoff SIGNOFF_ARGS=--record``, 41.5 minutes in all) printed the same
open items as before, all from the locked testbench's run::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  bench        15 of 16 items passed
            fail run/test=clear_intervals,seed=1: BENCH FAIL: 1 errors, after: ERROR at 10432.800 ns,
            core edge 12509: bench: only 34 clearing and 7 plain snapshots were taken
    SIGNOFF OPEN honeyeater_gpd_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record

=========================================  ============================  ===================
Figure                                     SS / TT / FF                  Flow's own reading
=========================================  ============================  ===================
Setup, functional (ps)                     +22.5 / +104.9 / +146.6       +14.2 / +102.5 / +144.5
Hold, functional (ps)                      +34.0 / +22.5 / +12.5         +36.1 / +24.4 / +14.3
Setup, shift, SS and FF (ps)               +3,751.7, +3,846.1            +3,698.8, +3,815.5
Clock insertion, core (ps)                 249.1 at SS                   249.3 / 190.5 / 159.4
=========================================  ============================  ===================

The worst hold path at FF now runs from ``cluster_ready`` into the output
register, and the worst setup path at SS inside the header. Setup at SS fell
from +33.3 ps: in run ``grade-hold-1`` the ECO change alone took it to
+19.8 ps, and in this run the skew stage's swaps, which delay the early
registers, took the flow's reading at SS from +22.8 to +14.2 ps before the
ECO. Power on the workload is 137.9 mW (103.8 mW of it the SRAMs'), static
IR drop 1.39% (9.8 mV) on the worse rail, 53,689 cells after synthesis and
66,640 standard cells placed, 12.1% of them SLVT.
Global routing ended with 2 gcell edges one track over the reserve, in the
spine below the bank capture fence; detailed routing with no violation.

The project's own checks on the same layout, line by line as printed:

::

    utilization 56.59% (target 56%); a 2:1 outline at the target is about 268 x 134 um
    FLOORPLAN CHECK PASSED
    SHIFT PASS 16 chains, 2970 shifts
    XPROP PASS 12 control outputs known for 400 clk_core and 160 clk_ahb cycles
    cells: SLVT 12.1% of standard cells (limit 35%), 9.5% with the physical cells
    port-clock func slow clk_core: 833 port registers, worst 11.8 ps from the mean (u_rob.u_output.port[139]$_DFFE_PP_ at 261.1 ps), limit 30 ps
    port-clock func fast clk_core: 833 port registers, worst 12.8 ps from the mean (u_rob.u_output.cluster_valid$_DFFE_PP_ at 172.2 ps), limit 30 ps
    clock-tree slow: build/grade_1200/flow/final/honeyeater_gpd.odb
    clk_core all      14852     42    240.4    249.3    267.4    27.0     7-8
    clk_core: 42 SRAM clock pins at -5.7 to +12.1 ps from the flops of their branch
    CLOCK TREE PASS slow
    clock-tree fast: build/grade_1200/flow/final/honeyeater_gpd.odb
    clk_core all      14852     42    147.3    159.4    176.1    28.8     7-8
    clk_core: 42 SRAM clock pins at -1.2 to +11.9 ps from the flops of their branch
    CLOCK TREE PASS fast
    BUS HOPS PASS
    MISS bus vertex lanes: 5.1 um in the vertex pair 0 south channel, which it is not planned to cross
    BUS PLAN FAIL: 1 misses

and the rest of ``make grade-signoff``:

::

    grade-lockstep: passed in 15 s
    grade-lockstep-case: the check failed on the late ahb:irq, at its first changed edge, as it must
    grade-equiv-case: the proof found cluster_valid different without its gate, as it must
    signoff-checks: failed: signoff-bus-plan
    lef: build/grade_1200/flow/views/honeyeater_gpd.lef equals build/eco/views/honeyeater_gpd.lef byte for byte
    signoff-clock-tree-case: failed on skew at every corner as it must
    signoff-checks-cases: failed: signoff-bus-plan-case
    eco-lef-case: failed on page_data[17] as it must
    VIEWS CHECK PASS
    views-check-case reset_arc_changed: failed on its fault as it must (and the four other views cases)
    make grade-signoff: failed

The clock tree check now passes, and its case fails on skew alone as it
must. Hold at FF keeps the block's 10 ps. The bus plan check still misses,
on two lane nets (5.1 um) where run ``grade-so-2`` had one (1.7 um), so its
case still cannot show a single fault on this layout. The bus plan and the
two remaining gcell edges stay in ``signoff/pending``.

Fourth run
----------

Run ``grade-so-3`` left one of the project's checks missed on its layout, the
bus plan. A probe of the routed database listed the two lane nets in the
south channel of vertex pair 0 with their pins:

* ``u_extract.vertex_lanes_origin[33]``, at (89.4, 33.2) um in the centre
  logic below the spine's south edge (35.8 um), drives the scan input of the
  next register of its chain beside it, two adders and a repair buffer at
  (148.4 to 149.5, 41.3 to 42.4) um, in the spine. The router ran the net
  east on M6 at y 34.0 um, over the pair's west bank, and rose on M7 at
  x 145.1 um from 1.8 um inside the channel's mouth.
* A repair buffer at (125.7, 29.4) um, behind
  ``u_extract.vertex_lanes_origin[28]``, feeds six adders at (157.0 to 157.6,
  42.1 to 48.3) um, and its net ran on M6 at y 30.1 um over both banks of the
  pair and dropped to M4 for the 3.2 um between them.

Both nets reach loads in the spine from drivers west of the bank field and
lower than the south banks' top edge, and a route that rises in the centre
logic first is no longer. Two more trials were made before any change, both
from commit ``327b160``:

* Run ``grade-lanes-3``: the 458 lane registers held in a wide box, from
  60 um west of the bank field to the second vertex column and between the
  two bank-side bands, in place of run ``grade-lanes-2``'s narrow fence. The
  placement moved as a whole (the dequantizer's registers 36 um east at the
  median), and the tree came out with 55.7 ps of skew at the tree stage
  against 26.6 ps, 706 clock buffers against 465 and setup 14.6 ps against
  23.0 ps in the flow's reading. Not kept.
* Run ``grade-lanes-2``'s fence was built again to the tree stage and read
  branch by branch: the tree stood 20 ps later (266.9 to 293.3 ps of latency
  against 246.8 to 273.3 ps), with 475 leaf buffers against 416, and the
  reorder buffer's, the registers' and the extraction unit's gated
  branches each one level deeper; the header's kept their depth.

So the change went to the ECO stage on the routed database, where it touches
only the nets that the router took into a channel: ``flow/channel_clear.tcl``
(a grade setting, ``eco_channel_clear``, for the two lane buses) finds a lane
net with wire between the banks of a pair, and where its driver lies west of
the bank field and some loads in the spine, puts a BUFx6f buffer 1 um west of
the spine's west mouth at the height of the lowest of those loads, has it
drive them, legalises it alone and routes both halves again ahead of the
ECO's timing repair, which keeps the buffer. Run ``grade-chan-1`` (commit
``327b160`` with the scripts of ``3a59aaf``) split the two nets above, and
both halves of each routed in no channel; the ECO's readings before and after
its repair equal run ``grade-so-3``'s, and the project's post-layout checks
all passed on the result, the bus plan check among them.

Run ``grade-so-4`` is the grade's part of ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit ``3a59aaf`` (below),
and its layout is run ``grade-chan-1``'s: the two DEFs are the same file
(md5 ``698c4d80``). The ECO's step printed::

    channel clear: _007614_ (vertex lanes) in pair 0 south: channel_clear20496 at (126.70 41.45) drives 3 of its loads in the spine
    channel clear: net3378 (vertex lanes) in pair 0 south: channel_clear20497 at (126.70 42.26) drives 6 of its loads in the spine
    channel clear: _007614_ routed again, in no channel
    channel clear: channel_clear18795 routed again, in no channel
    channel clear: net3378 routed again, in no channel
    channel clear: channel_clear18796 routed again, in no channel
    channel clear: 2 buffers, 0 nets left as they are

and its detailed routing ended with no violation. Sign-off printed the same
open items as before, all from the locked testbench's run::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    OPEN  bench        15 of 16 items passed
            fail run/test=clear_intervals,seed=1: BENCH FAIL: 1 errors, after: ERROR at 10432.800 ns,
            core edge 12509: bench: only 34 clearing and 7 plain snapshots were taken
    SIGNOFF OPEN honeyeater_gpd_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record

=========================================  ============================  ===================
Figure                                     SS / TT / FF                  Flow's own reading
=========================================  ============================  ===================
Setup, functional (ps)                     +22.5 / +104.9 / +148.0       +14.2 / +104.5 / +146.0
Hold, functional (ps)                      +34.0 / +22.5 / +13.6         +38.2 / +24.7 / +15.1
Setup, shift, SS and FF (ps)               +3,751.7, +3,846.1            +3,703.3, +3,818.3
Clock insertion, core (ps)                 249.1 at SS                   249.3 / 190.5 / 159.4
=========================================  ============================  ===================

The worst hold path at FF now runs from the bank-side register
``u_rob.vertex_write_data[490]`` into vertex bank 7; ``cluster_ready`` into
the output register, the worst in run ``grade-so-3``, is no longer the
worst. Setup at SS and its path in the header are as in run ``grade-so-3``.
Power on the workload is 137.9 mW, static IR drop 1.39% (9.76 mV) on VSS,
66,645 standard cells placed (two more buffers than in run ``grade-so-3``,
and three repair cells more), 12.1% of them SLVT, cell area 11,121.4 um2.
Global routing ended with the same 2 gcell edges one track over the reserve.

The project's own checks on the same layout, in excerpt as printed (the
floorplan check's two stages on one line, and the bus plan check's verdict from
its report, ``build/grade_1200/checks/signoff/bus_plan/bus_plan.txt``, since
``make`` shows only the lines above it):

::

    FLOORPLAN CHECK PASSED (grid stage 56.59% utilization, stitched stage 57.48%)
    SHIFT PASS 16 chains, 2970 shifts
    XPROP PASS 12 control outputs known for 400 clk_core and 160 clk_ahb cycles
    cells: SLVT 12.1% of standard cells (limit 35%), 9.5% with the physical cells
    port-clock func slow clk_core: 833 port registers, worst 11.8 ps from the mean (u_rob.u_output.port[139]$_DFFE_PP_ at 261.1 ps), limit 30 ps
    port-clock func fast clk_core: 833 port registers, worst 12.8 ps from the mean (u_rob.u_output.cluster_valid$_DFFE_PP_ at 172.2 ps), limit 30 ps
    bus-plan vertex lanes: 771 nets, 8675 um, 34.6% on M5-M6, left to the router (M2 20%, M3 14%, M4 30%, M5 4%, M6 31%, M7 1%)
    bus-plan vertex lanes crosses no channel
    bus-plan index lanes crosses no channel
    BUS PLAN PASS
    clk_core all      14852     42    240.3    249.3    267.4    27.1     7-8
    clk_core: 42 SRAM clock pins at -5.7 to +12.1 ps from the flops of their branch
    CLOCK TREE PASS slow
    clk_core all      14852     42    147.3    159.4    176.1    28.8     7-8
    CLOCK TREE PASS fast
    signoff-checks: all passed
    grade-checks: all passed

and every case of them failed its check as it must, the bus plan's on the
moved index station alone::

    signoff-bus-plan-case: failed on the moved index_station as it must
    signoff-clock-tree-case: failed on skew at every corner as it must
    signoff-checks-cases: every case failed its check as it must
    grade-checks-cases: every case failed its check as it must

Every hop of the bus plan kept the setup and hold of run ``grade-so-3`` but
two, which moved by 0.1 ps (``doc/bus_plan.rst``). Of the project's own aims on the grade's layout only
the two gcell edges over the reserve remain (``signoff/pending``).

From a clean clone
------------------

Run ``release-1.3``: a clean clone of commit ``46fbb7f`` with an empty build
folder, ``make signoff SIGNOFF_ARGS=--record`` at the default 8 threads, took
157.8 minutes for the three releases. It printed::

    SIGNOFF PASS honeyeater_gpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-checks: all passed
    signoff-checks-cases: every case failed its check as it must
    VIEWS CHECK PASS
    SIGNOFF PASS honeyeater_gpd-snapshot_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco-equiv-case: the proof did not pass without eco_counter_next_37 (undecided (INCONCLUSIVE)), as it must
    eco-checks: all passed
    eco-checks-cases: every case failed its check as it must
    make eco-signoff: passed
    SIGNOFF OPEN honeyeater_gpd_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
    grade-lockstep: passed in 17 s
    grade-lockstep-case: the check failed on the late ahb:irq, at its first changed edge, as it must
    grade-equiv-case: the proof found cluster_valid different without its gate, as it must
    signoff-checks: failed: signoff-bus-plan signoff-clock-tree
    lef: build/grade_1200/flow/views/honeyeater_gpd.lef equals build/eco/views/honeyeater_gpd.lef byte for byte
    signoff-checks-cases: failed: signoff-bus-plan-case signoff-clock-tree-case
    VIEWS CHECK PASS
    make grade-signoff: failed
    make signoff: failed

The figures it recorded in ``runs/signoff.csv`` equal the committed ones for
all three releases line for line, so the grade's layout and sign-off are those
of run ``grade-so-2``, and releases 1.1 and 1.2 rebuild as recorded. ``make
signoff`` fails only on the grade's own clock tree and bus plan checks and
their cases, as listed above and in ``signoff/pending``.

Run ``grade-so-4``: a clean clone of commit ``3a59aaf`` with an empty build
folder, ``make signoff SIGNOFF_ARGS=--record`` at the default 8 threads, took
181 minutes for the three releases, on a machine that had just been
replaced, with two trial builds of the grade (runs ``grade-lanes-3`` and
``grade-chan-1``) beside it in its first minutes. It printed::

    SIGNOFF PASS honeyeater_gpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-checks: all passed
    signoff-checks-cases: every case failed its check as it must
    VIEWS CHECK PASS
    SIGNOFF PASS honeyeater_gpd-snapshot_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco-equiv-case: the proof did not pass without eco_counter_next_37 (undecided (INCONCLUSIVE)), as it must
    eco-checks: all passed
    eco-checks-cases: every case failed its check as it must
    VIEWS CHECK PASS
    make eco-signoff: passed
    SIGNOFF OPEN honeyeater_gpd_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
    grade-lockstep: passed in 17 s
    grade-lockstep-case: the check failed on the late ahb:irq, at its first changed edge, as it must
    grade-equiv-case: the proof found cluster_valid different without its gate, as it must
    signoff-checks: all passed
    grade-checks: all passed
    lef: build/grade_1200/flow/views/honeyeater_gpd.lef equals build/eco/views/honeyeater_gpd.lef byte for byte
    signoff-checks-cases: every case failed its check as it must
    eco-lef-case: failed on page_data[17] as it must
    grade-checks-cases: every case failed its check as it must
    VIEWS CHECK PASS
    make grade-signoff: passed
    make signoff: passed

Release 1.1's final DEF and netlist are byte for byte those of the earlier
runs (md5 ``53e420ac`` and ``9f7f11c8``), although the ECO stage's script
changed: the step that clears the channels runs only with the grade's
setting. The figures it recorded in ``runs/signoff.csv`` equal the committed
ones for releases 1.1 and 1.2 line for line; for the grade, hold went from
+12.5 to +13.6 ps, cell area from 11,120.9 to 11,121.4 um2 and wire length
from 688,613 to 688,617 um. ``make signoff`` passes: the grade's sign-off
stands open only on the locked testbench's rows in ``signoff/pending``, which
the target accepts, and on all three layouts every own check in the target
passes and each of its cases fails as it must. The two gcell edges over the
reserve, which no check in the target reads, stay in ``signoff/pending``, and
the grade is still not signed off.

With the mended testbench
-------------------------

The testbench was mended for the 3 to 1 clock ratio, for slot reuse and for
the late-synchronizer build (``tb/README.rst``, "At 833.3 ps", review rows T1
to T4). Nothing in the RTL, constraints or flow changed. Run ``grade-so-5``:
a clean clone of commit ``03a7f47`` with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` at the default 8 threads, with CI beside it twice.
It took 224 minutes and printed, among the rest::

    SIGNOFF PASS honeyeater_gpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-checks: all passed
    signoff-checks-cases: every case failed its check as it must
    VIEWS CHECK PASS
    SIGNOFF PASS honeyeater_gpd-snapshot_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco-equiv-case: the proof did not pass without eco_counter_next_37 (undecided (INCONCLUSIVE)), as it must
    eco-checks: all passed
    eco-checks-cases: failed: scan-shift-case xprop-case signoff-checks-cases eco-liberty-case
    VIEWS CHECK FAIL: 1 misses
    make eco-signoff: failed
    SIGNOFF PASS honeyeater_gpd_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    grade-lockstep: passed in 19 s
    grade-lockstep-case: the check failed on the late ahb:irq, at its first changed edge, as it must
    grade-equiv-case: the proof found cluster_valid different without its gate, as it must
    grade-checks: all passed
    lef: build/grade_1200/flow/views/honeyeater_gpd.lef equals build/eco/views/honeyeater_gpd.lef byte for byte
    grade-checks-cases: every case failed its check as it must
    VIEWS CHECK PASS
    make grade-signoff: passed
    make signoff: failed

All three layouts are byte for byte those of run ``grade-so-4`` (final DEF
md5 ``53e420ac``, ``c766d7ac`` and ``698c4d80``, release 1.1's netlist
``9f7f11c8``). The figures it recorded in ``runs/signoff.csv`` equal the
committed ones line for line, except for figures that are new because the
runs now pass or print them: ``bench_interval_pages`` 120 for release 1.2,
and for the grade ``bench_interval_pages`` 156, ``bench_clearing_snapshots``
47 and ``bench_plain_snapshots`` 9 (``clear_intervals`` seed 1, which now
needs three more rounds of pages at 833.3 ps). The grade's sign-off:

==================================  ================================================
Check                               Grade, run ``grade-so-5``
==================================  ================================================
bench                               16 of 16 items, every run passing at 833.3 ps
gatesim                             24 of 24 (12 runs on the synthesized and the
                                    final netlists)
coverage                            100% of lines, 99.8% of branches
mutants                             27 of 30 (90%), control 18 of 20 (90%; 85% by
                                    the design's own bench alone)
every other check                   as in run ``grade-so-4``
==================================  ================================================

The five surviving mutants were run on the mutated design and each is
explained in ``tb/README.rst`` ("Coverage and mutants on the grade").

``make eco-signoff`` failed in this run, and so did ``make signoff``. The
table of the testbench's new cases in ``eco/bench.mk`` was named
``ECO_CASES``, the name ``eco/checks.mk`` already gives the folder of the
ECO's own check cases. The check cases then got the table's words as their
folder, the LEF and Liberty cases wrote into a folder ``views`` at the file
system's root, and the Liberty case's copy of the SS model went through the
LEF case's link onto ``build/eco/views/honeyeater_gpd_slow.lib`` and emptied
it, so ``eco-views-check`` and its case could not read the model. CI does not
run these targets, so it passed. Commit ``6fe2398`` renames the table
``ECO_BENCH_CASES``. With it, on the same build folder, ``make eco-views``
wrote the ECO's views again, and ``make eco-checks-cases`` printed ``every
case failed its check as it must`` and ``make eco-views-check`` ``VIEWS CHECK
PASS``. ``make eco-views-check-case`` failed on each of its five faults as
it must, and ``make eco-bench-cases`` failed every case as it must (18
minutes for the five targets).

The release run of sign-off on the grade, ``signoff run
signoff/honeyeater_gpd_1200.toml --release -j 6`` in the same folder after
the grade's sign-off (47 minutes, beside the end of ``make signoff`` and the
reruns above), printed::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS honeyeater_gpd_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's release run was not repeated with the changed bench, and
``make signoff`` has still to pass once from a clean clone.
