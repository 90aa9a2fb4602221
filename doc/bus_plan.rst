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

What the flow does today
------------------------

The stations exist in the RTL as named instances (``u_vertex_station``,
``u_index_station``, and the reorder buffer's spine registers). The current
flow leaves their placement to the timing-driven placer and their layers to
the router, which use M2 to M7 for signals. The stations are not yet placed
by script at mid-field, and no layer pair is assigned to the long buses.

Hop slacks
----------

Each bus is timed hop by hop, from one register stage to the next, by
``checks/bus_hops.tcl`` (``make signoff-bus-hops``). The stages are found by
instance name, and the table gives each stage's pattern and how many
registers, clock gates, macros or ports it matched. A hop's figure is the
worst setup slack at SS over all paths between its two stages, in the
functional mode with the constraints' 5% derates and extracted wires.

Run ``final-1`` is the final database of RTL ``f47c543`` with the grid of
``c144264`` (``runs/signoff_final.rst``), measured with
``make signoff-checks``. The layout tool's extraction read +24.0 ps overall on
that database.

============================  ===================================  =====================================================  ====================================================  ===========  ===========
Bus                           Hop                                  From                                                   To                                                    Worst slack  Run
============================  ===================================  =====================================================  ====================================================  ===========  ===========
page input                    pins to input register (E0)          ``page_data``, ``page_tag``, ``page_last``,            ``u_page_in.head_*``, ``u_page_in.spare_*`` (576)     +61.8 ps     final-1
                                                                   ``page_valid`` pins (262)
staging write and read data   input register to buffers            ``u_page_in.head_data`` (256)                          staging buffers and their port gates (4)              +277.0 ps    final-1
staging write and read data   buffers to engine queues             staging buffers (2)                                    ``u_extract.g_engine[*].queue`` (1,792)               +456.4 ps    final-1
head beat                     head register to engine queues       ``u_page_in.head_data`` (256)                          ``u_extract.g_engine[*].queue`` (1,792)               +195.0 ps    final-1
vertex lanes                  offset (E2) to coarse shift (E3)     ``u_extract.vertex_offset_*`` (612)                    ``u_extract.vertex_coarse_*`` (1,031)                 +92.5 ps     final-1
vertex lanes                  coarse (E3) to fine shift (E4)       ``u_extract.vertex_coarse_*`` (1,031)                  ``u_extract.vertex_lanes_*`` (458)                    +79.0 ps     final-1
vertex lanes                  fine shift (E4) to dequantize (E5)   ``u_extract.vertex_lanes_*`` (458)                     ``u_dequant.sum_*`` (395)                             +35.5 ps     final-1
index lanes                   shift to lanes                       ``u_extract.index_shift_*`` (281)                      ``u_extract.index_lanes_*`` (276)                     +32.3 ps     final-1
index lanes                   lanes to first prefix stage          ``u_extract.index_lanes_*`` (276)                      ``u_index_delta.partial*`` (276)                      +35.7 ps     final-1
index lanes                   first to second prefix stage         ``u_index_delta.partial*`` (276)                       ``u_index_delta.prefix*`` (276)                       +41.8 ps     final-1
index lanes                   second prefix stage to launch        ``u_index_delta.prefix*`` (276)                        ``u_index_delta.index_*``, ``carry``,                 +60.0 ps     final-1
                                                                                                                          ``cluster_error`` (149)
vertex bus                    launch (E6) to station (E7)          ``u_dequant.vertex_*`` (588)                           ``u_vertex_station`` (588)                            +627.7 ps    final-1
vertex bus                    station (E7) to bank side (E8)       ``u_vertex_station`` (588)                             ``u_rob.vertex_write*``, ``u_rob.vertex_section_*``   +570.7 ps    final-1
                                                                                                                          (588)
vertex bus                    bank side (E8) to banks (E9)         ``u_rob.vertex_write*``, ``u_rob.vertex_section_*``    vertex banks and their port gates (48)                +447.1 ps    final-1
                                                                   (588)
index bus                     launch to station                    ``u_index_delta.index_*``, ``carry``,                  ``u_index_station`` (140)                             +553.0 ps    final-1
                                                                   ``cluster_error`` (149)
index bus                     station to packer                    ``u_index_station`` (140)                              ``u_rob.u_packer`` (278)                              +144.0 ps    final-1
index bus                     packer to banks                      ``u_rob.u_packer`` (278)                               triangle banks and their port gates (12)              +499.3 ps    final-1
bank read data                banks to bank-side capture (R1)      vertex and triangle banks (20)                         ``u_rob.r1_*`` (268)                                  +368.3 ps    final-1
bank read data                capture (R1) to select (R2)          ``u_rob.r1_*`` (268)                                   ``u_rob.r2_*`` (268)                                  +643.7 ps    final-1
output beat                   select (R2) to spine station (R3)    ``u_rob.r2_*`` (268)                                   ``u_rob.r3_*`` (268)                                  +648.9 ps    final-1
output beat                   spine station (R3) to buffer (R4)    ``u_rob.r3_*`` (268)                                   ``u_rob.u_output.entry`` (1,335)                      +615.7 ps    final-1
output beat                   buffer (R4) to output register (R5)  ``u_rob.u_output.entry`` (1,335)                       ``u_rob.u_output.port``, ``u_rob.u_output.skid``      +500.6 ps    final-1
                                                                                                                          (534)
output beat                   output register (R5) to east pins    ``u_rob.u_output.port``, ``u_rob.u_output.skid``       ``cluster_*`` output pins (268)                       +119.5 ps    final-1
                                                                   (534)
============================  ===================================  =====================================================  ====================================================  ===========  ===========

The long hops across the field, from launch to a station and from a station
to the bank side, have 450 to 650 ps to spare, even though the placer put the
stations wherever timing took them. The tightest hops lie inside the units:
the index decoder's lane shift and first prefix stage (+32 to +36 ps) and the
dequantize adders (+35.5 ps). A hop from or to pins has less of the period
than the others, because the port delays take 420 ps of it at the page pins
and 515 ps at the cluster pins. Hold on the hops, and the hops at the fast
corner or in shift mode, are not measured here; sign-off's slack check
covers every path at both corners.
