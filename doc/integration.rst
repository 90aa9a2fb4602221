Integration notes
=================

These notes are for the chip team that places eight copies of Honeyeater-GPD
in the GPU. The block is one flat ASAP7 macro of 261.7 x 133.94 um with its
signal pins on three edges, its supply on M9 straps and two clocks of its
own. The chip supplies the clocks, the resets, the drivers in front of every
input and the bumps, and it must keep the rules below that the block relies
on from its neighbours.

The figures on this page come from the release build ``release-1.1``
(commit ``be6df4b``), its sign-off and its views, unless another run is
named.

Neighbours and their rules
--------------------------

* **Requester.** Tags are issued in increasing order modulo 16. The
  requester holds a credit of eight clusters, spends a page's cluster count
  when it issues the request, and gets one credit back at every output beat
  with ``cluster_last``. A page holds one to four clusters. Breaking the
  credit raises ``NO_SLOT`` and leaves the order undefined until a core
  reset.
* **L2 slice.** Pages may return in any tag order. A page's segments are
  sent in order, with ``page_last`` on the last beat of its last segment,
  and ``page_tag`` valid on the first beat. Its reset contract is under
  Resets below.
* **Culling unit.** Takes clusters whole, in request order. Its input and
  the requester are in the ``rst_core_n`` domain, so after a core reset both
  sides start at tag 0 with eight credits.
* **Fabric.** AHB-Lite with a default slave that holds ``HREADY`` high while
  no slave is addressed. The fabric drives ``IDLE`` while ``rst_ahb_n`` is
  low.

With four-cluster pages and a credit of eight, the next page is requested
once four credits are back, which is while four clusters of the previous
page are still to be published. Those take at least 4 x 32 = 128 output
cycles for the smallest workload shape. The new page's first beat arrives one
L2 round trip after its request, and its first cluster reaches the output
port 61 cycles after that beat for shape A and 50 for shape B. A round trip of
up to 67 cycles therefore keeps the port busy in any order of pages, and up
to 78 cycles with pages of shape B alone. A longer round trip will show as
output bubbles with pages of small clusters.

Hand-off views
--------------

``make views`` writes every view into one folder, ``build/flow/views/``
(``$(BUILD)/views``), from the final database that ``make route`` and
``make gds`` leave. Each corner and mode is written in a session of its own,
because with several corners loaded the fast model took the slow corner's
clock-to-output and hid hold misses at the top. The views carry no port
drivers, because the chip puts its own in front of the block.

======================================================  ========================================================================================
File                                                    Contents
======================================================  ========================================================================================
``honeyeater_gpd.gds``                                  merged layout, with the SRAMs as empty cells to be replaced by their layouts
``honeyeater_gpd.lef``                                  abstract with size, signal pins, M9 supply straps and every layer blocked over the die
``honeyeater_gpd_slow.lib`` (and typical, fast)         timing model in functional mode at SS, TT and FF
``honeyeater_gpd_shift_slow.lib`` (and typical, fast)   timing model in scan shift mode at SS, TT and FF
``honeyeater_gpd.v``                                    routed netlist
``honeyeater_gpd_slow.spef`` (and typical, fast)        parasitics at SS, TT and FF, from the one rule set that ASAP7 has
``honeyeater_gpd.func.sdc``                             functional constraints, stand-alone
``honeyeater_gpd.shift.sdc``                            scan shift constraints, stand-alone
``manifest.txt``                                        every file with its corner or mode, size and MD5, the commit, the tree state and the run
======================================================  ========================================================================================

The project's constraints in ``constraints/`` source a helper of the
sign-off tool that resolves each port budget against the mean clock arrival
inside the block. The chip's tools lack that helper, so the SDC files in the
views are written by the timer after the tree is built, with every port
delay counted from one register's clock pin near the mean arrival
(``-reference_pin``). They are read with all three corners loaded, so one
file serves every corner. Set ``RUN`` to name the run in the manifest; it
defaults to the commit.

Pins
----

The table is printed from the routed DEF by ``flow/views_tables.py pins``.
Positions are in um from the die's south-west corner, along the edge. Every
signal pin is 24 nm wide and 84 nm deep from the edge.

=======================  ======  =====  =====  ====================  ==========
Pin                      Dir     Edge   Layer  Position (um)         Note
=======================  ======  =====  =====  ====================  ==========
``ahb_haddr[11:0]``      input   north  M5     x 90.876 to 94.140
``ahb_hrdata[31:0]``     output  north  M5     x 95.388 to 111.996
``ahb_hready``           input   north  M5     x 91.740
``ahb_hreadyout``        output  north  M5     x 92.604
``ahb_hresp``            output  north  M5     x 92.220
``ahb_hsel``             input   north  M5     x 91.164
``ahb_hsize[2:0]``       input   north  M5     x 90.972 to 91.452
``ahb_htrans[1:0]``      input   north  M5     x 91.068 to 109.500
``ahb_hwdata[31:0]``     input   north  M5     x 41.628 to 109.116
``ahb_hwrite``           input   north  M5     x 91.260
``clk_ahb``              input   north  M5     x 104.604             AHB clock
``clk_core``             input   north  M5     x 130.860             core clock
``cluster_count[2:0]``   output  east   M4     y 71.580 to 71.772
``cluster_data[255:0]``  output  east   M4     y 43.548 to 85.596
``cluster_end``          output  east   M4     y 74.076
``cluster_error``        output  east   M4     y 85.692
``cluster_kind``         output  east   M4     y 72.924
``cluster_last``         output  east   M4     y 73.980
``cluster_ready``        input   east   M4     y 85.788
``cluster_tag[3:0]``     output  east   M4     y 72.828 to 73.884
``cluster_valid``        output  east   M4     y 85.884
``irq``                  output  north  M5     x 92.700
``page_data[255:0]``     input   west   M4     y 55.164 to 83.484
``page_last``            input   west   M4     y 77.148
``page_ready``           output  west   M4     y 83.868
``page_tag[3:0]``        input   west   M4     y 79.164 to 83.676
``page_valid``           input   west   M4     y 83.772
``rst_ahb_n``            input   north  M5     x 92.988              AHB reset
``rst_core_n``           input   north  M5     x 101.244             core reset
``scan_en``              input   north  M5     x 110.652
``scan_in[15:0]``        input   north  M5     x 40.092 to 41.532
``scan_mode``            input   north  M5     x 93.180
``scan_out[15:0]``       output  north  M5     x 106.908 to 110.172
=======================  ======  =====  =====  ====================  ==========

Two AHB write data bits (``ahb_hwdata[9]`` and ``ahb_hwdata[8]``) sit at
x 41.628 and 41.724 um, beside ``scan_in`` and apart from the rest of the
bus, which starts at 92.028 um.

Port timing
-----------

The table is printed from the three timing models by ``flow/views_tables.py
timing``. For inputs it gives setup / hold in ps against the rising edge at
the block's clock pin, with ideal transitions, the worst over the bits of a
bus. For outputs it gives clock-to-output from the clock pin, early to late,
at the 4 fF load of the constraints. Setup and hold include the block's
clock insertion, which is why a few are negative. The reset rows give the
recovery time; their removal is waived by the constraints. The table was
printed from the functional models of run ``release-1.1``. The shift models
carry the same arcs at the tester's 10 ns clocks, and with ``scan_mode``
bypassing the reset synchronizers they also carry the resets' timing into
the registers as setup and hold arcs.

=================  ======  ================  ==========  ==========  ==========
Port               Dir     Clock             SS          TT          FF
=================  ======  ================  ==========  ==========  ==========
``ahb_haddr``      input   clk_ahb           102 / 15    59 / 18     33 / 20
``ahb_hrdata``     output  clk_ahb           204 to 244  145 to 169  112 to 127
``ahb_hready``     input   clk_ahb           437 / 17    286 / 20    201 / 20
``ahb_hreadyout``  output  clk_ahb           215 to 234  151 to 163  115 to 124
``ahb_hresp``      output  clk_ahb           211 to 224  147 to 155  112 to 117
``ahb_hsel``       input   clk_ahb           116 / 5     68 / 13     41 / 16
``ahb_hsize``      input   clk_ahb           103 / 15    59 / 16     33 / 18
``ahb_htrans``     input   clk_ahb           117 / 6     68 / 14     41 / 17
``ahb_hwdata``     input   clk_ahb           223 / 15    136 / 20    93 / 23
``ahb_hwrite``     input   clk_ahb           41 / 7      19 / 16     9 / 18
``cluster_count``  output  clk_core          420 to 467  308 to 333  246 to 262
``cluster_data``   output  clk_core          356 to 478  264 to 342  214 to 269
``cluster_end``    output  clk_core          419 to 451  310 to 327  248 to 260
``cluster_error``  output  clk_core          423 to 460  312 to 332  250 to 263
``cluster_kind``   output  clk_core          424 to 458  310 to 328  246 to 259
``cluster_last``   output  clk_core          422 to 455  312 to 330  249 to 261
``cluster_ready``  input   clk_core          63 / 137    30 / 118    10 / 110
``cluster_tag``    output  clk_core          418 to 467  306 to 334  244 to 262
``cluster_valid``  output  clk_core          463 to 490  343 to 368  276 to 299
``irq``            output  clk_ahb           224 to 238  156 to 165  119 to 124
``page_data``      input   clk_core          204 / 163   120 / 133   76 / 118
``page_last``      input   clk_core          -5 / 159    -27 / 128   -37 / 111
``page_ready``     output  clk_core          468 to 524  338 to 369  264 to 283
``page_tag``       input   clk_core          -20 / 139   -38 / 119   -50 / 111
``page_valid``     input   clk_core          82 / 128    47 / 104    26 / 96
``rst_ahb_n``      input   clk_ahb/clk_core  605 / -     399 / -     287 / -
``rst_core_n``     input   clk_ahb/clk_core  528 / -     375 / -     288 / -
``scan_in``        input   clk_ahb/clk_core  56 / 153    29 / 128    13 / 116
``scan_out``       output  clk_ahb/clk_core  208 to 609  148 to 432  113 to 333
=================  ======  ================  ==========  ==========  ==========

The budgets behind these are in the constraints: page inputs and
``page_ready`` 420 ps, cluster port 515 ps, AHB 1,000 ps, scan 30% of the
chain's clock, all counted from the mean clock arrival.

The setup of 18 page data inputs (bits 18 to 20, 23 to 25, 28 to 30, 146
to 148, 151 to 153 and 156 to 158) is raised in every model of both modes after
the layout tool writes it. Their flat paths run through chains of full adders into the
page header's record widths, and the model writer leaves out the adders'
carry-to-sum arc (``CON`` to ``SN`` of ``FAx1``), so it would give these
inputs up to 8.7 ps too little setup at SS. ``make views`` times each input
in the writer's own session with and without that arc, per capturing clock
and per data edge, and ``flow/views_adder_arcs.py`` adds the difference to
the matching setup table. The raises run up to 8.74 ps at SS, 5.49 ps at TT
and 4.24 ps at FF, the largest on the falling edge of ``page_data[20]``. The
earlier build of run ``views_corr-1`` needed them on 24 inputs and up to
33.2 ps at SS, so the ports and the amounts change from build to build.
Each .lib names its raised ports and amounts in a comment under its first
line. The amount is
measured at ideal transitions and added to the whole table, so it is exact
at the first index and an estimate at slower transitions. Hold needs no
change, because the written model's hold already matches flat timing with
the arc. Outputs are not moved by the arc, and the step stops if they ever
are.

For example, ``page_data[20]`` at SS reads 74.03 ps of setup slack on its
falling edge in flat timing, and 82.76 ps without the arc
(``build/flow/logs/views_slow_adder_arcs.txt``). The model's falling setup
is raised by the difference, 8.74 ps, and the corrected model reads 74.0 ps
in the views check. In run ``views_fix-1`` the port's worst flat path took
the arc in the first adder of its chain (``B`` to ``CON`` 74.75 ps, then
``CON`` to ``SN`` 54.06 ps).

Clocks
------

Both clocks enter on the north edge on M5, ``clk_core`` at x 130.860 um and
``clk_ahb`` at x 104.604 um, and are asynchronous to each other. The block
has its own balanced tree behind each pin. The chip must balance its tree to
the insertion below, which its top-level timing sees in the models' arcs.

========  ====================  ====================  ================================
Clock     Insertion, SS         Insertion, FF         Spread of register arrivals
========  ====================  ====================  ================================
clk_core  228.0 ps              151.7 ps              27.7 ps at SS, 24.6 ps at FF
clk_ahb   71.3 ps               48.1 ps               2.3 ps at SS, 3.2 ps at FF
========  ====================  ====================  ================================

Insertion is the mean of early and late arrival at the register nearest the
mean, without a port driver, from the reference pins of the views check.
The spread is from the clock tree check of the same database, which includes
the constraints' port driver and puts the mean arrival of all registers at
246.1 ps (SS) and 159.7 ps (FF) for ``clk_core``, and 92.1 ps and 57.1 ps for
``clk_ahb``. Sign-off's clock check gives the mean at TT as 190.4 ps and
69.0 ps. Registers on port paths lie within 13.7 ps of the mean at SS and
10.0 ps at FF, against the specification's 30 ps. The fine clock gates'
threshold-voltage flavours were chosen after routing to keep that spread
within the clock tree check's 30 ps (``runs/clock_skew.rst``), so an ECO
that swaps clock cells must run that check again.

Resets
------

Both resets are low active, asserted asynchronously and released through a
two-stage synchronizer in their own domain, so the block's own release takes
two cycles of the reset's clock. Each must stay low for at least 10 ns with
both clocks running (4 ``clk_ahb`` cycles, 10.7 ``clk_core`` cycles). The
two resets may be applied alone or together and in either order. After a
core reset ``page_ready`` stays low until the AHB side has sent the control
values again.

The L2 slice must keep this contract around every core reset (review row
S3, and the specification's Clocks, resets and modes section): it discards
every request and response from before the reset, offers no beat of them
once ``rst_core_n`` is released, and confirms this before the requester
issues tag 0 again. The ordering model shows that restarting at a page
boundary or learning of the reset late lets an old page meet the new tag 0
in the reorder buffer.

In ``shift`` mode ``scan_mode`` bypasses the synchronizers and the tester
drives the resets directly.

Power
-----

The block's supply pins are its M9 straps, which run north to south from
y 2.151 to 131.769 um. They come in pairs every 6.4 um, each strap 1.6 um
wide with 1.6 um between them (``m9_strap`` in ``flow/settings.tcl``). VDD
straps lie at x 0.16 + 6.4k um and VSS straps 3.2 um east of them, 41 of
each. The chip's bumps land on these straps directly; M8 and M9 inside the
block are the block's own mesh and carry no chip wiring.

Sign-off took the supply at these bumps, from
``signoff/honeyeater_gpd.power.toml`` (written by ``make power-sources``):

====  ================================================  ===============================
Rail  Bump centres, x (um)                              Bump centres, y (um)
====  ================================================  ===============================
VDD   5.85, 55.85, 105.85, 155.85, 205.85, 255.85       16.97, 66.97, 116.97
VSS   30.85, 80.85, 130.85, 180.85, 230.85              16.97, 66.97, 116.97
====  ================================================  ===============================

That is a 50 um grid of each rail centred on the block, VSS half a pitch east
of VDD, each bump a 16 um pad fed along the M9 straps of its rail under it.

The block draws 122.3 mW at TT in the workload (92.7 mW of it in the SRAMs),
about 175 mA on each rail at 0.7 V. On the map above it drops 0.79% (5.6 mV)
on VDD and 1.24% (8.7 mV) on VSS against its own budget of 3% per rail. The
chip's grid and package drop to the bumps comes on top of the block's, so the
two must share the chip's supply budget. A chip whose bumps sit otherwise
must run the block's drop again.

Routing
-------

Signals inside the block use M1 to M7, and M8 and M9 carry power. The
abstract blocks every layer over the whole die, so the chip routes nothing
across the block and reaches the signal pins at the edges on M4 (west and
east) and M5 (north). The abstract also lists the threshold-voltage implant
layers as obstructions, which the chip's router ignores.

Scan and test
-------------

There are sixteen chains, 0 to 14 on ``clk_core`` with 972 or 973 flops each
and 15 on ``clk_ahb`` with 323, from ``scan_in[i]`` to ``scan_out[i]``. The
flow records each chain's order in ``reports/5_scan_chains.txt``. The chains
invert, since the scan flops have only QN. In functional mode ``scan_en`` and
``scan_mode`` must be held at 0. In shift both are 1 and both clock pins run
at 10 ns from the tester, which is the ``shift`` SDC. ``scan_en`` is also the
test enable of every clock gate.

Figures that rest on the SRAMs' views
-------------------------------------

The SRAMs have a typical Liberty view only, which stands for every corner
under a 10% derate, and an abstract LEF with no layout. So the SS and FF
models' arcs through SRAM paths, the SRAM share of the power and the IR drop
(each SRAM taken at 3 mW beside its Liberty) are estimates, and the GDS holds
no SRAM layout.

Views check
-----------

``make views-check`` times the block's model alone and compares it with flat
timing of the routed database, port by port, in both modes at SS, TT and FF. The model is
placed in a tiny top whose ports are wired straight to the block's pins,
with the written SDC's port delays moved from the reference pin to the clock
pin: the reference pin's late arrival is added to the input delays for setup
and its early arrival for hold, and the reverse is taken off the output
delays. Inputs without an input delay (the resets) are timed only under
exceptions that ignore clock latency, so their paths to outputs keep the
output budgets as written. Flat timing reads the project's constraints
without the port drivers, as the models were written.

The tolerance follows from what the model can hold:

* For inputs, the model's check arcs already carry the derated setup and
  hold of the capturing register less its derated clock insertion, and the
  tiny top adds the same reference arrival that flat timing uses. Both are
  read at ideal transitions, so the two should agree to rounding.
* For outputs, flat timing credits the clock reconvergence pessimism between
  the reference pin's clock path and the launching register's. The model has
  no reference pin, so it reads less slack by that credit, which is at most
  the early-to-late spread at the reference pin (35.0 ps at SS, 27.0 ps at
  TT and 24.6 ps at FF in ``release-1.1``).

So the model may read less slack than flat timing by up to that spread,
which the check measures each run, and never more than 2 ps more, which
covers the rounding of arrivals and slacks and the interpolation at 4 fF.
The inputs whose setup was raised for the adders' arc are held to the same
bounds, so the check compares the corrected model with flat timing that
includes the arc.

The shift models are held to the same bounds, because shift clocks the same
tree with the same derates and only the period differs. In shift the resets
reach the outputs through the synchronizer bypass, and those paths set the
ports' worst setup slack, so every input is also timed with its paths to the
outputs cut, and that slack is compared where it differs from the port's
(the two resets' setup into the block).

The check also requires the LEF's size and every pin's layer and shapes to
equal the routed DEF's, the GDS's top cell to span exactly the LEF's size,
and the netlist with each SPEF to load in a fresh session with every loaded
net annotated. It prints a MISS line for each fault and fails on any, or on
a table that a session did not finish. ``make views-check-case`` breaks one
view at a time and requires the check to fail on that fault and nothing
else. The faults are a page pin moved one M4 track off the west edge, the SS
model's setup cut by 10 ps on ``cluster_ready`` and on the raised
``page_data[20]``, and the SS shift model's setup cut by 10 ps on
``scan_in[15]`` and on ``rst_core_n`` against ``clk_core``. The last leaves
the port's worst slack alone, so it must fail on the reset's timing into the
block.

On ``release-1.1`` every port matched within the tolerance in both modes,
with 1,250 port slacks compared at each corner in functional mode and 1,254
in shift. Setup in the model read at most 0.0 ps more than flat timing, and
on the 18 raised inputs it read -0.11 to +0.01 ps against flat timing.
Hold on the inputs matched within 0.01 ps in functional mode and 0.29 ps in
shift. The outputs read up to 30.6 ps less than flat timing at SS
(``cluster_data[191]``), 11.1 ps at TT and 11.7 ps at FF (``scan_out[1]``),
inside the spread. At SS that is 17.7 ps more than on release 1.0, because
the register nearest the mean, which the constraints take as the reference
pin, now sits in the output buffer (``u_rob.u_output.entry[174]``), and
flat timing credits the clock path that it shares with the output
registers. The netlist loaded with each SPEF with no loaded net
unannotated, the LEF matched all 659 pins of the routed DEF, and the GDS
spans exactly the die. The five failing cases failed on their own faults
alone. The writer's own models were not checked on this build. In run
``views_corr-1`` they failed the same check on 33 page data ports, by up
to 32.6 ps at SS and 12.6 ps at FF (``runs/views.rst``).

The models carry the resets' recovery and removal as setup and hold arcs,
and the check compares only each reset's worst slack into the block. In
shift, ``rst_core_n``'s worst setup into the block is a clock gate's enable
(6,202 ps at SS), not the synchronizer's recovery (6,743 ps in run ``h1``,
an earlier build of the same layout), so the recovery itself is not
compared. The model writer also leaves out the
constraints' exceptions that name ``-through`` or ``-to`` points (the
clock-to-clock maximum delays and the resets' hold false paths), and the
tiny top applies them again from the written SDC, so a top that leaves them
out is not tested.

Release 1.2
-----------

Release 1.2 adds interval counts: a write of ``SNAPSHOT`` with bits 0 and 1 set
copies the counters and restarts them at the copy edge (interface
specification, Counters). It is laid out from its RTL with release 1.1's pins
and outline (runs ``d7-12c`` and ``d7-so-12``, ``runs/first_cluster.rst``),
so for the chip it is a drop-in replacement:

=====================  ==================================================================
Item                   Release 1.2 against release 1.1
=====================  ==================================================================
Register map           ``SNAPSHOT`` bit 1 ``CLEAR`` is new. Every other field is as before,
                       and ``ID`` still reads 0x47504401
Pins, outline          unchanged. The LEF is byte for byte release 1.1's
Netlist, scan          a new layout, with sixteen chains stitched by the released flow.
                       The chain record is ``build/eco/flow/reports/5_scan_chains.txt``
Liberty                new models for every mode and corner, with the same pins and arcs.
                       ``build/eco/flow/views/liberty_changes.txt`` lists each pin's
                       change against release 1.1's layout
SDC, SPEF, GDS         new files from release 1.2's layout, written as for release 1.1
=====================  ==================================================================

Because ``ID`` is unchanged, a driver cannot read which release an instance
holds. The chip's netlist fixes it, and a driver that needs interval counts
must be built for a chip that carries release 1.2. ``make views`` writes release
1.2's views into ``build/eco/flow/views`` beside release 1.1's.

Release 1.3: the 1,200 MHz grade
--------------------------------

The grade ``honeyeater_gpd_1200`` is the same block for a core clock of
1,200 MHz (833.3 ps), built again from release 1.2's RTL with the grade's
changes (``README.rst``, Release 1.3). Its top module is still
``honeyeater_gpd``, and for the chip it takes the released block's place
(figures from runs ``d7-grc`` and ``d7-so-gr``, ``runs/first_cluster.rst``):

=====================  ==================================================================
Item                   The grade against release 1.2
=====================  ==================================================================
Function, registers    the same at every port, cycle for cycle in the lock-step check;
                       ``ID`` still reads 0x47504401
Pins, outline          unchanged. The pins are placed from release 1.2's pin shapes, and
                       the LEF is byte for byte release 1.2's
Clocks                 ``clk_core`` at 833.3 ps, ``clk_ahb`` at 2.5 ns and both at 10 ns in
                       shift as before. The core's insertion at SS is 228.3 ps
Port budgets           the neighbours' delays are unchanged (page 420 ps, cluster
                       515 ps, AHB 1.0 ns), so the block keeps 833.3 - 420 ps on the
                       page inputs less the clock terms
Resets                 at least 10 ns, which is 12 core cycles
Scan                   sixteen chains on the same ports, 0 to 14 with 991 or 992 flops
                       each and 15 with 324. The chain record is
                       ``build/grade_1200/flow/reports/5_scan_chains.txt``
Constraints            ``constraints/honeyeater_gpd_1200.func.sdc`` (the released one at
                       833.33 ps) and the released shift SDC
Power                  139.8 mW on the workload at TT, 104.5 mW of it the SRAMs';
                       static drop 1.41% on the worse rail
Views                  a full set from the grade's layout, in
                       ``build/grade_1200/flow/views`` (``make grade-views``)
Liberty                the same 657 pins and arcs in every model.
                       ``eco/liberty_changes.py`` lists every pin against release
                       1.2's models
=====================  ==================================================================

The grade keeps +14.1 ps of hold at FF in sign-off (run ``d7-so-gr``),
and so the 10 ps that the released block keeps for the chip's flat timing.
