Bus plan
========

Every bus of the block wider than 64 bits is listed here with its route,
its pipeline stations, the layers it is meant to use and the macro channels
it crosses. Data flows west to east: page pins and staging buffers at the
west edge, the extraction and decode logic in the centre, the bank field
and the output buffer to the east.

Buses
-----

================================  =====  ===============================  ==================================  ===========================  ============================
Bus                               Bits   From, to                         Stations (register stages)          Layers                       Macro channels crossed
================================  =====  ===============================  ==================================  ===========================  ============================
page input                        262    west pins to ``u_page_in`` skid  input register (E0)                 M4 pins, M5 and M6           between the staging buffers
staging write and read data       256    ``u_page_in`` to both buffers    none (macro pins)                   M4 pins, M5                  the buffers' east pin edges
head beat (``head_data``)         256    ``u_page_in`` to the engines     skid head register                  M5, M6                       none
vertex lanes                      378    ``u_extract`` to ``u_dequant``   E3, E4 in the lanes                 M5, M6                       none
index lanes                       256    ``u_extract`` to index decoder   E3 to E5 in the decoder             M5, M6                       none
vertex bus                        588    ``u_dequant`` to vertex banks    launch (E6), ``u_vertex_station``   M6 east-west, M7 crossings   the eight vertex pair channels
                                                                          (E7), bank-side register (E8)
index bus                         140    index decoder to packer          launch, ``u_index_station``,        M6 east-west, M7 crossings   the two triangle pair channels
                                                                          packer registers
bank read data                    1,280  20 banks to bank select          bank-side capture (R1), select      M4 pins, M5 up the channels  all ten pair channels
                                                                          (R2)
output beat                       267    bank select to east pins         spine station (R3), output buffer   M6 along the spine, M4 pins  none
                                                                          (R4), output register (R5)
================================  =====  ===============================  ==================================  ===========================  ============================

The latency bounds fix how many stations each long bus may carry: nine
register stages from acceptance to the bank write (one spare), and five or
six from the bank read to the port (see the specification's latency tables).

Stations
--------

The stations are fenced by ``flow/bus_plan.tcl``, which global placement
sources before it places any cell. Each fence is worked out from the placed
banks, so it follows the floorplan. The bank field starts at x 131.7 um,
five pairs of 24.72 um and four gaps of 1.056 um west of the core's east edge
at 259.52 um. The pair columns therefore repeat every 25.776 um, and their pin
channels are centred at x 144.06, 169.84, 195.61, 221.39 and 247.16 um (the
last one is the triangle pair). The spine lies between the bank rows, from
y 35.76 to 98.16 um. Cells may stand from y 37.76 to 96.16 um, inside the
2 um halos, and the middle of the spine is at y 66.96 um.

A fence is as wide as its position needs, and as tall as its registers need
at a density of 0.6, rounded up to whole rows. Repair puts the buffers of a
fenced register's nets into the fence, and that is what the spare 40% is for
(in the final DEF of run ``release-1.0`` the vertex station's fence holds 848
cells for its 588 registers, and the other 260 are hold buffers). The clock
tree's buffers stay outside every fence. The layout tool treats a guide like
a fence here: the same stations as guides gave the same global route. The
figures below are from run ``release-1.1``, the release build of commit
``be6df4b``, whose layout repeats ``release-1.0`` up to detailed routing.

================================  =========  ========================================  ================
Station                           Registers  Fence (um)                                Centre (um)
================================  =========  ========================================  ================
bank-side registers (E8),         588        (131.70 93.42)-(234.28 96.12) and         181.9, 67.2
``u_rob.vertex_write*``,                     (131.70 37.80)-(234.28 40.50)
``u_rob.vertex_section_*``
bank-side capture (R1),           268        (131.70 66.15)-(259.52 67.50)             197.9, 66.8
``u_rob.r1_*``
vertex station (E7),              588        (144.06 67.50)-(221.39 72.36)             179.2, 70.0
``u_vertex_station``
index station,                    140        (169.84 72.36)-(221.39 74.25)             197.6, 73.4
``u_index_station``
spine station (R3),               268        (221.39 61.83)-(259.52 66.15)             241.9, 64.0
``u_rob.r3_*``
================================  =========  ========================================  ================

The reasons for each position are these.

* The bank-side registers write the banks, so they take a band of ten rows
  along each bank row, right inside the halo. The bands run from the field's
  west edge to half a column past the last vertex channel, so each slot's
  register can sit at the mouth of its own pair's channel. The channel
  mouths are kept free of cells, so the band height counts only the width
  between them.
* Output item ``k`` reads the pairs of column ``k``, north and south, and the
  triangle banks sit in the last column. The capture therefore runs along
  the middle of the spine over the whole field, as far from each north mouth
  as from each south one.
* The vertex station spans the vertex columns from the first channel centre
  to the fourth, just north of the capture. Each slot can then stand in its
  own column on its way from the launch to the two bank-side bands.
* The index bus runs from the index decoder at the west end of the spine
  (x 125 to 155 um) to the packer beside the triangle banks (x 236 to 248 um).
  Its station lies half-way, between the second and fourth channel centres,
  north of the vertex station.
* The spine station lies between the bank select, which follows the capture
  in the middle of the field, and the output buffer by the cluster pins. It
  spans from the fourth channel centre to the east edge, south of the
  capture.

Placement repair gives every tied SRAM pin its own tie cell (64 write mask
pins a bank). Beside the westernmost pairs the nearest free sites lay west of
the field, and their tie nets then crossed the west bank on M6, the only free
horizontal layer over a bank. ``flow/global_route.tcl`` fences such ties in
the spine below their channel's mouth, where the other pairs' ties lie by
themselves, and marks them not to be touched, since repair rebuilds ties.

Layers
------

``flow/bus_layers.tcl`` holds the buses to their layers before global
routing. A bus is the set of nets that the outputs of its driving stages
drive, followed through every buffer and inverter on them. The layout tool's
own command gives each net its range (``tools/hooks/bus_layers.tcl``), and
detailed routing follows the global routes. The shares below are of each
bus's routed wire in run ``release-1.1``.

========================  ====================================  ============  =====================  ===========
Bus                       Driving stages                        Plan          Held by the flow       On its layers
========================  ====================================  ============  =====================  ===========
page input                page pins                             M4 to M6      no                     49.0%
staging read data         staging buffers                       M4, M5        M4 to M6               99.8%
head beat                 ``u_page_in.head_data``               M5, M6        M4 to M7               99.7%
vertex lanes              ``u_extract.vertex_lanes_*``          M5, M6        no                     23.5%
index lanes               ``u_extract.index_lanes_*``           M5, M6        no                     11.4%
vertex bus                launch (E6), station (E7)             M6, M7        M6 to M7               96.7%
index bus                 launch, ``u_index_station``           M6, M7        M6 to M7               97.6%
bank read data            vertex and triangle banks             M4, M5        M3 to M5               99.9%
output beat               select (R2), spine station (R3),      M4 to M6      M4 to M6               99.2%
                          output register (R5)
========================  ====================================  ============  =====================  ===========

Held to the plan's pairs, global routing left 77 gcell edges over (a trial
on the placement of run ``busplan-2``). Where a bus could not be held to its
pair, the reason is this:

* The staging read data need M6 beside M4, because M4 is the only horizontal
  layer of the pair. With the head beat, they made 28 of the 77 edges, at the
  buffers' east edges.
* The head beat needs M4 for the buffers' pins and M7 for its run north and
  south along their east edges.
* The bank read data need M3 beside M5 in the channel mouths, where they made
  46 of the 77 edges.
* The page input and the two lane buses are left to the router. Held to
  their pairs, the hops from the page pins and from the index lanes lost
  18 and 20 ps of setup, on hops that had about 30 ps.
* The last hop of the vertex and index buses, from the bank-side registers
  and the packer into the banks, is left to the router, because the nets
  drop into the channels to pins on M4 within a few microns.
* Every held bus leaves its layers on the way into its pins, which takes up
  to 3.3% of its wire (the vertex bus).

The flow sets no non-default rules and no layer-aware wire values for the
buses, so placement estimates keep the wire values of ``flow/rc.tcl``.

Checking the plan
-----------------

``checks/bus_plan.tcl`` reads the final database and compares the plan with
it (``make signoff-bus-plan``). It prints a line starting ``MISS`` for each
mismatch, exits non-zero on any, and prints ``BUS PLAN PASS`` only when all
of the following hold.

* Every cell of each station lies inside its fence, and every fence box lies
  in the spine. A station whose pattern matches nothing, or that has no
  fence, is a miss.
* At least 90% of each held bus's routed wire lies on its layers. Held, no
  bus had more than 4.5% off its layers (run ``busplan-7``), and left to the
  router, no bus had more than 62% on them (run ``busplan-2``), so the bar
  separates the two with margin on both sides. In ``release-1.1`` the held
  buses had at most 3.3% off and the others at most 49.0% on. For a bus left
  to the router the share is printed and not judged.
* The pin channels a bus runs in are the ones planned: the eight vertex
  pair channels for the vertex bus, the two triangle pair channels for the
  index bus, all ten for the bank read data and none for the others. The
  last hop into the banks counts. A wire counts in a channel when it stays
  between the channel's banks (100 nm of reach into a bank's pins allowed)
  and has at least 1 um of length there. A wire that spans a whole pair on
  M6 or M7 passes over the banks and does not count.

The failing case (``make signoff-bus-plan-case``) moves the index station's
cells 12 um south, out of their fence, and the check must fail on that alone.
On ``release-1.1`` the check passed, and the case failed as it must::

   MISS station index_station: 140 of 140 cells outside its fence, first u_index_station.data_out\[0\]$_DFF_P_
   signoff-bus-plan-case: failed on the moved index_station as it must

Hop slacks
----------

Each bus is timed hop by hop, from one register stage to the next, by
``checks/bus_hops.tcl`` (``make signoff-bus-hops``). The stages are found by
instance name, and the table gives each stage's pattern and how many
registers, clock gates, macros or ports it matched. A hop's setup figure is
the worst setup slack at SS over all paths between its two stages, and its
hold figure the worst hold slack at FF. Both are in the functional mode with
the constraints' 5% derates and extracted wires.

The figures are from the final database of run ``release-1.1``: the flow of
commit ``be6df4b`` on the RTL of ``ea041bb`` (``checks/README.rst``, Results
on release-1.1).

============================  ===================================  =====================================================  ====================================================  ==========  =========
Bus                           Hop                                  From                                                   To                                                    Setup SS    Hold FF
============================  ===================================  =====================================================  ====================================================  ==========  =========
page input                    pins to input register (E0)          ``page_data``, ``page_tag``, ``page_last``,            ``u_page_in.head_*``, ``u_page_in.spare_*`` (576)     +28.2 ps    +12.6 ps
                                                                   ``page_valid`` pins (262)
staging write and read data   input register to buffers            ``u_page_in.head_data`` (256)                          staging buffers and their port gates (4)              +341.9 ps   +18.6 ps
staging write and read data   buffers to engine queues             staging buffers (2)                                    ``u_extract.g_engine[*].queue`` (1,792)               +436.8 ps   +173.4 ps
head beat                     head register to engine queues       ``u_page_in.head_data`` (256)                          ``u_extract.g_engine[*].queue`` (1,792)               +263.9 ps   +53.8 ps
vertex lanes                  offset (E2) to coarse shift (E3)     ``u_extract.vertex_offset_*`` (612)                    ``u_extract.vertex_coarse_*`` (1,031)                 +70.0 ps    +12.4 ps
vertex lanes                  coarse (E3) to fine shift (E4)       ``u_extract.vertex_coarse_*`` (1,031)                  ``u_extract.vertex_lanes_*`` (458)                    +82.1 ps    +15.0 ps
vertex lanes                  fine shift (E4) to dequantize (E5)   ``u_extract.vertex_lanes_*`` (458)                     ``u_dequant.sum_*`` (395)                             +22.2 ps    +12.8 ps
index lanes                   shift to lanes                       ``u_extract.index_shift_*`` (281)                      ``u_extract.index_lanes_*`` (276)                     +211.0 ps   +14.7 ps
index lanes                   lanes to first prefix stage          ``u_extract.index_lanes_*`` (276)                      ``u_index_delta.partial*`` (276)                      +12.2 ps    +20.8 ps
index lanes                   first to second prefix stage         ``u_index_delta.partial*`` (276)                       ``u_index_delta.prefix*`` (276)                       +39.0 ps    +12.6 ps
index lanes                   second prefix stage to launch        ``u_index_delta.prefix*`` (276)                        ``u_index_delta.index_*``, ``carry``,                 +29.0 ps    +15.5 ps
                                                                                                                          ``cluster_error`` (149)
vertex bus                    launch (E6) to station (E7)          ``u_dequant.vertex_*`` (588)                           ``u_vertex_station`` (588)                            +589.9 ps   +17.7 ps
vertex bus                    station (E7) to bank side (E8)       ``u_vertex_station`` (588)                             ``u_rob.vertex_write*``, ``u_rob.vertex_section_*``   +431.1 ps   +24.1 ps
                                                                                                                          (588)
vertex bus                    bank side (E8) to banks (E9)         ``u_rob.vertex_write*``, ``u_rob.vertex_section_*``    vertex banks and their port gates (48)                +384.3 ps   +13.8 ps
                                                                   (588)
index bus                     launch to station                    ``u_index_delta.index_*``, ``carry``,                  ``u_index_station`` (140)                             +509.5 ps   +31.5 ps
                                                                   ``cluster_error`` (149)
index bus                     station to packer                    ``u_index_station`` (140)                              ``u_rob.u_packer`` (278)                              +65.2 ps    +32.0 ps
index bus                     packer to banks                      ``u_rob.u_packer`` (278)                               triangle banks and their port gates (12)              +420.2 ps   +25.6 ps
bank read data                banks to bank-side capture (R1)      vertex and triangle banks (20)                         ``u_rob.r1_*`` (268)                                  +388.1 ps   +176.8 ps
bank read data                capture (R1) to select (R2)          ``u_rob.r1_*`` (268)                                   ``u_rob.r2_*`` (268)                                  +571.1 ps   +16.7 ps
output beat                   select (R2) to spine station (R3)    ``u_rob.r2_*`` (268)                                   ``u_rob.r3_*`` (268)                                  +582.1 ps   +12.8 ps
output beat                   spine station (R3) to buffer (R4)    ``u_rob.r3_*`` (268)                                   ``u_rob.u_output.entry`` (1,335)                      +590.5 ps   +29.2 ps
output beat                   buffer (R4) to output register (R5)  ``u_rob.u_output.entry`` (1,335)                       ``u_rob.u_output.port``, ``u_rob.u_output.skid``      +558.7 ps   +12.1 ps
                                                                                                                          (534)
output beat                   output register (R5) to east pins    ``u_rob.u_output.port``, ``u_rob.u_output.skid``       ``cluster_*`` output pins (268)                       +107.5 ps   +34.3 ps
                                                                   (534)
============================  ===================================  =====================================================  ====================================================  ==========  =========

The hops across the field, from a launch to a station and on to the banks,
and from the banks to the output buffer, have 384 to 591 ps to spare, with
one exception: from the index station to the packer (+65.2 ps), where the
packer's own logic takes most of the cycle. The fenced stations cost these
hops 100 to 400 ps against the free placement, which they can spare. The
tightest hops lie inside the index decoder (+12.2 ps from the lanes to the
first prefix stage), from the fine shift to the dequantizer (+22.2 ps) and
at the page pins (+28.2 ps). A hop from or to pins has less of the period
than the others, because the port delays take 420 ps of it at the page pins
and 515 ps at the cluster pins, counted from the mean clock arrival of the
registers. Hold is at least +12.1 ps on every hop. Shift mode is not timed
here, and sign-off's slack check covers every path in both modes. In
``release-1.1`` it passed with +20.6 ps of setup at SS and +11.2 ps of hold
at FF over the whole block.


The 1,200 MHz grade
-------------------

The grade keeps the bus plan: the same stations, fences, layer ranges and
channels, in the same outline. Its hops at 833.3 ps were read by
``checks/bus_hops.tcl`` on the final database of run ``grade-so-4`` (commit
``3a59aaf``), beside release 1.1's setup at 937.5 ps from the table above;
run ``grade-so-3`` read every hop the same but two, by 0.1 ps.
Every hop keeps +51 ps or more of setup at SS and +15 ps of hold at FF. The
page pins, which lost the width adders in front of E0, went from +28.2 to
+93.5 ps in spite of the shorter period.

============================  ====================================  ================  ==============  ============
Bus                           Hop                                   Setup SS, 1.1     Setup SS        Hold FF
============================  ====================================  ================  ==============  ============
page input                    pins to input register (E0)           +28.2 ps          +93.5 ps        +21.2 ps
staging write and read data   input register to buffers             +341.9 ps         +298.0 ps       +23.2 ps
staging write and read data   buffers to engine queues              +436.8 ps         +375.9 ps       +180.4 ps
head beat                     head register to engine queues        +263.9 ps         +199.5 ps       +61.8 ps
vertex lanes                  offset (E2) to coarse shift (E3)      +70.0 ps          +75.6 ps        +17.5 ps
vertex lanes                  coarse (E3) to fine shift (E4)        +82.1 ps          +77.0 ps        +15.4 ps
vertex lanes                  fine shift (E4) to dequantize (E5)    +22.2 ps          +62.1 ps        +20.4 ps
index lanes                   shift to lanes                        +211.0 ps         +111.7 ps       +15.2 ps
index lanes                   lanes to first prefix stage           +12.2 ps          +75.2 ps        +18.5 ps
index lanes                   first to second prefix stage          +39.0 ps          +106.3 ps       +18.4 ps
index lanes                   second prefix stage to launch         +29.0 ps          +97.4 ps        +16.7 ps
vertex bus                    launch (E6) to station (E7)           +589.9 ps         +433.8 ps       +24.8 ps
vertex bus                    station (E7) to bank side (E8)        +431.1 ps         +307.8 ps       +30.3 ps
vertex bus                    bank side (E8) to banks (E9)          +384.3 ps         +280.8 ps       +15.8 ps
index bus                     launch to station                     +509.5 ps         +385.9 ps       +31.0 ps
index bus                     station to packer                     +65.2 ps          +51.2 ps        +36.9 ps
index bus                     packer to banks                       +420.2 ps         +318.9 ps       +24.5 ps
bank read data                banks to bank-side capture (R1)       +388.1 ps         +288.8 ps       +174.6 ps
bank read data                capture (R1) to select (R2)           +571.1 ps         +455.5 ps       +15.8 ps
output beat                   select (R2) to spine station (R3)     +582.1 ps         +443.0 ps       +17.1 ps
output beat                   spine station (R3) to buffer (R4)     +590.5 ps         +499.4 ps       +30.8 ps
output beat                   buffer (R4) to output register (R5)   +558.7 ps         +445.7 ps       +15.4 ps
output beat                   output register (R5) to east pins     +107.5 ps         +62.9 ps        +27.1 ps
============================  ====================================  ================  ==============  ============

The lane buses are left to the router, which took two nets of the vertex
lanes 5.1 um into the south pin channel of vertex pair 0 in run
``grade-so-3``: both ran from drivers in the centre logic, below the south
banks' top edge, to loads in the spine. The grade's ECO stage therefore
splits any lane net with wire in a pin channel whose driver lies west of the
bank field: a buffer just west of the spine's west mouth drives the net's
loads in the spine, and both halves are routed again
(``flow/channel_clear.tcl``, set by ``eco_channel_clear`` in
``flow/grade_1200.tcl``). In run ``grade-so-4`` it split those two nets, no
lane wire lies in any channel, and the bus plan check passes
(``runs/grade_signoff.rst``, Fourth run).
