Integration notes
=================

These notes are for the chip team that places eight copies of Honeyeater-GPD
in the GPU. They give the rules that the block relies on from its
neighbours and what the hand-off views contain.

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
  and ``page_tag`` valid on the first beat. After a core reset the L2 slice
  must discard every request and response from before the reset, offer no
  beat of them once ``rst_core_n`` is released, and confirm this before the
  requester issues tag 0 again.
* **Culling unit.** Takes clusters whole, in request order. Its input and
  the requester are in the ``rst_core_n`` domain, so after a core reset both
  sides start at tag 0 with eight credits.
* **Fabric.** AHB-Lite with a default slave that holds ``HREADY`` high while
  no slave is addressed. The fabric drives ``IDLE`` while ``rst_ahb_n`` is
  low.

Credit loop
-----------

With four-cluster pages and a credit of eight, the next page is requested
once four credits are back, which is while four clusters of the previous
page are still to be published. Those take at least 4 x 32 = 128 output
cycles for the smallest workload shape, which covers an L2 round trip of 64
cycles plus the decode of the first cluster of the new page (under 40
cycles). A round trip of more than about 90 cycles will show as output
bubbles with pages of small clusters.

Resets
------

Both resets are asserted asynchronously and released synchronously inside
the block. Each must stay low for at least 10 ns with both clocks running.
The block's own release takes two cycles of the reset's clock. The two
resets may be applied alone or together and in either order.

Power
-----

Sign-off feeds each supply at the GPU's bumps: a 50 um grid of each rail,
centred on the block, with VSS half a pitch east of VDD, and each bump a
16 um pad landing on the M9 straps of its rail under it
(``signoff/honeyeater_gpd.power.toml``, written by ``make power-sources``).
On that map the block drops 0.77% on VDD and 1.26% on VSS at 122.5 mW
(run ``final-1``), against 3% in its own budget. A chip whose bump map sits
otherwise must recompute the drop. In a hierarchy the limit is shared
between the levels, since their drops add.

Hand-off views
--------------

``make gds`` writes the merged GDS, the final DEF and the final netlist
under ``build/flow/final/``, and ``make views`` writes the rest under
``build/flow/views/``. The constraints are in ``constraints/``. Each timing
view is written in a session with that corner alone, since with several
corners loaded the fast view takes the slow clock-to-output and hides hold
misses at the top. The views are written without the constraints' port
drivers, because the top puts its own drivers in front of the block. On run
``final-1`` the clock-to-output of ``page_ready`` reads 327 ps at SS and
177 ps at FF at the smallest load. Figures that rest on the abstract SRAM
model are estimates.

==============  ===============================================
View            Contents
==============  ===============================================
GDS             merged layout with the SRAM abstracts
LEF             block abstract with pins on M4 (west and east) and M5 (north), power on M9
Liberty         one timing view per corner (SS, TT, FF), each in a session of its own
netlist         final Verilog netlist
SPEF            parasitics per corner
SDC             the functional and shift constraints
==============  ===============================================
