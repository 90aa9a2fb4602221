Hand-off views, development build
=================================

Run ``views_dev-1`` wrote the views with ``make views`` and checked them with
``make views-check`` and ``make views-check-case``, all at 4 threads, on a
copy of the integration build's final database taken before the ECO stage
was added (``BUILD=build/views_dev VIEWS_LAYOUT=``). The views took 51 s
and the check about 75 s. The scripts were those of commits ``54e25ff`` and
``b7eac46``, and the manifest records the tree as dirty with other people's
flow edits, none of which the views read.

Models timed without wires
--------------------------

The first ``flow/views.tcl`` extracted and wrote the SPEF but never read it
back, and the timer sees extracted wires only once they are read. So every
model was written from wireless timing. The script now reads the SPEF before
the model. Against flat timing the new models agree on every output within
the check's tolerance, and the old ones were far off:

======================================  ===================  ===================
Port, corner                            Before               After
======================================  ===================  ===================
``page_ready`` clock-to-output, SS      338 to 359 ps        524 to 556 ps
``page_ready`` clock-to-output, FF      183 to 192 ps        284 to 295 ps
``cluster_data`` clock-to-output, SS    294 to 337 ps        372 to 478 ps
``page_data`` setup / hold, SS          185 / 124 ps         141 / 175 ps
======================================  ===================  ===================

Both columns are printed by ``flow/views_tables.py timing`` at 4 fF, before
from the models that the old script wrote into ``build/flow/views/`` from the
same database.

The tiny top
------------

Two faults of the check's own were found and mended before the results
below. The model's delay arcs are at nominal while its check arcs carry the
derates, so with the derates left out of the tiny top every output read 3 to
24 ps optimistic at SS. The resets have no input delay and reach the ready
and valid outputs under ``set_max_delay -ignore_clock_latency``, so output
budgets moved to the clock pin made them read the reference arrival
(229.2 ps at SS) optimistic. The tiny top now keeps the global derates and
times the resets against the output budgets as written.

Results
-------

From ``build/views_dev/views_check/views.log``::

    timing slow: model minus flat slack allowed from -42.3 to +2 ps
    timing slow: setup model minus flat -16.6 (scan_out[4]) to +32.6 ps (page_data[20])
    timing slow: hold model minus flat -16.2 (scan_out[4]) to +0.0 ps (scan_in[9])
    timing fast: model minus flat slack allowed from -24.8 to +2 ps
    timing fast: setup model minus flat -13.1 (scan_out[2]) to +12.6 ps (page_data[20])
    timing fast: hold model minus flat -12.9 (scan_out[4]) to +0.0 ps (scan_in[0])
    load slow: 67584 nets, 0 loaded nets unannotated, 24 drivers without load
    LEF: size 261.7 x 133.94 um, 659 pins against 659 in the DEF
    GDS: honeyeater_gpd spans 0,0 to 261.7,133.94 um
    VIEWS CHECK FAIL: 33 misses

The netlist loaded with the SPEF of every corner with no loaded net left
unannotated (24 adder carry outputs drive nothing), the LEF matched the
routed DEF's size and all 659 pins, and the GDS spans exactly the die.

The check fails on 33 setup slacks of page data bits 18 to 30 and 146 to
159: 21 at SS, where the model reads 2.5 to 32.6 ps more than flat timing,
and 12 at FF, 2.2 to 12.6 ps. The worst, ``page_data[20]``, has 100.5 ps
flat at SS and 133.2 ps in the model. Their flat paths run through chains of
full adders into the header's record widths, and why the model reads them
faster is not yet known. These stay in as misses. Hold is within 0.1 ps on
every input.

Both failing cases failed on their own fault alone::

    MISS LEF: pin page_data[17] shapes differ from the DEF's (LEF only [('M4', 48, 81168, 132, 81192)], DEF only [('M4', 0, 81168, 84, 81192)], nm)
    views-check-case pin_moved: failed on its fault as it must
    MISS timing slow: cluster_ready setup slack model 112.6 ps, flat 102.6 ps (+10.0)
    views-check-case arc_changed: failed on its fault as it must

Not checked
-----------

TT is written but not timed against flat timing, and neither is shift mode.
The written SDCs were read only by the layout tool. The GDS is compared by
its extent, not its content, and holds no SRAM layout. The views were not
yet built from the release database, nor run from ``make signoff``.
