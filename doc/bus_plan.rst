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

The worst slack of each station-to-station hop after routing has not been
measured yet. The routed block of the first route run met setup at SS by
26.6 ps overall (``runs/route_first.rst``), which bounds every hop from below
but does not give each hop's figure.
