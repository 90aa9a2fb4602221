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
full adders into the header's record widths. The next section has the cause.
Hold is within 0.1 ps on every input.

Both failing cases failed on their own fault alone::

    MISS LEF: pin page_data[17] shapes differ from the DEF's (LEF only [('M4', 48, 81168, 132, 81192)], DEF only [('M4', 0, 81168, 84, 81192)], nm)
    views-check-case pin_moved: failed on its fault as it must
    MISS timing slow: cluster_ready setup slack model 112.6 ps, flat 102.6 ps (+10.0)
    views-check-case arc_changed: failed on its fault as it must

Setup through the adder chains
------------------------------

Run ``views_fix-1`` is a copy of the development build (``BUILD=build/views_fix
VIEWS_LAYOUT=``) on which we looked for the cause, then rewrote the views and
ran the check and its cases at 4 threads. The views and the check took 57 s
together, and the three cases 59 s.

The model writer leaves out the paths through the full adders' carry-to-sum
arc (``CON`` to ``SN`` of ``FAx1``, from one output of the cell to the
other). Flat timing of ``page_data[20]`` at SS takes that arc in the first
adder of its chain::

       0.99    0.00    0.00  691.80 v page_data[20] (in)
              20.75    1.79  714.44 v _082835_/B (FAx1_ASAP7_75t_R)
       3.47  128.07   74.75  789.19 ^ _082835_/CON (FAx1_ASAP7_75t_R)
       1.68   85.34   54.06  843.25 v _082835_/SN (FAx1_ASAP7_75t_R)
                             100.55   slack (MET)

With ``set_disable_timing -from CON -to SN`` on the adder cells, the same
session goes from ``B`` to ``SN`` directly and reads the model's slack::

              25.01    1.80  714.06 ^ _082835_/B (FAx1_ASAP7_75t_R)
       1.68   85.34   96.53  810.59 v _082835_/SN (FAx1_ASAP7_75t_R)
                             133.21   slack (MET)

The model's setup arc for the pin is 84.55 ps (rise) at zero transition,
and 937.5 - 28 - 420 - 271.80 - 84.55 = 133.15 ps is what the tiny top
reads. With the arcs disabled, flat setup slack equals the model's within
0.58 ps on all 306 inputs at SS and at FF. The arcs move 23 ports at SS
and 24 at FF, and these include all 33 misses. The other candidates were
ruled out:

* Derate. With ``unset_timing_derate`` before the model and in flat timing,
  ``page_data[20]`` still reads flat without the arcs (172.7 ps) in the
  model (172.6 ps), against 141.6 ps flat with them.
* Input transition and table index. Both sessions see 0 ps at the port,
  which is the model table's first index, so nothing is interpolated.
* Clock reconvergence credit is 0.00 ps on this path, and the reference
  arrival (271.80 ps) and the port delay are the same in both sessions.
* Path against graph timing. The flat numbers above are graph based, and
  they match the model once the arc is gone.

The writer ignores ``set_disable_timing``, since its tables for
``page_data[20]`` and ``page_data[17]`` came out the same with the arcs
disabled, and it has no option that touches these arcs. In a one-adder test
design it did keep the carry-to-sum path (81.37 ps against 81.49 ps flat
and 74.29 ps without the arc), so we do not know what makes it drop the arc
on this block's chains. The writer therefore cannot be made to keep the
arc, and its model stays optimistic on these bits.

The check now keeps the model to flat timing as before, and allows each
port's setup what flat timing gains with the carry-to-sum arcs disabled. The
flat session computes that amount every run, so no number is fixed in the
check. Hold gets no allowance because the model's hold matches flat timing
with the arcs. From ``build/views_fix/views_check/views.log``::

    timing slow: setup model minus flat -16.6 (scan_out[4]) to +32.6 ps (page_data[20])
    timing slow: setup allowed for the carry-to-sum arcs on 23 ports, up to 32.7 ps (page_data[20]), model minus flat beyond it at most +0.0 ps (page_data[30])
    timing fast: setup model minus flat -13.1 (scan_out[2]) to +12.6 ps (page_data[20])
    timing fast: setup allowed for the carry-to-sum arcs on 24 ports, up to 12.7 ps (page_data[20]), model minus flat beyond it at most -0.1 ps (page_data[30])
    VIEWS CHECK PASS

A third failing case cuts ``page_data[20]``'s SS setup by 10 ps. The check
fails on it alone::

    MISS timing slow: page_data[20] setup slack model 143.2 ps, flat 100.5 ps (+42.6, 32.7 ps allowed for the carry-to-sum arcs)
    views-check-case carry_arc_changed: failed on its fault as it must

The other two cases failed on their own faults as before.

=======================================  ===============  ===============
Result                                   views_dev-1      views_fix-1
=======================================  ===============  ===============
Setup misses, SS / FF                    21 / 12          0 / 0
Worst model minus flat, setup at SS      +32.6 ps         +32.6 ps
Allowed for the carry-to-sum arcs, SS    none             up to 32.7 ps
Model minus flat beyond the allowance    (none)           at most +0.0 ps
Failing cases that failed as they must   2 of 2           3 of 3
=======================================  ===============  ===============

The views were written anew by the same scripts, and the SS model is the
same (``page_data[20]`` at 84.55 ps). Two ports at SS and twelve at FF carry
an allowance below the old 2 ps tolerance as well.

Model corrected after writing
-----------------------------

Run ``views_corr-1`` is a copy of the same final database (``BUILD=build/views_corr
VIEWS_LAYOUT=``), on which the views were written with ``RUN=views_corr-1``
and checked at 4 threads by the scripts of commits ``472ae2a`` and
``cbc65ea``. The SS model was written first on its own (11 s), then the
rest of ``make views`` took 36 s, the check 22 s and the three cases 55 s.
The views were written before those commits from the same scripts, so the
manifest names commit ``7193702`` with ``flow/views.tcl`` and
``flow/views.mk`` among the dirty files. ``flow/views_adder_arcs.py`` was
not yet tracked and is not listed.

Since the writer cannot be fixed, the flow now corrects its output. Right
after ``write_timing_model``, each corner's session times every input with
and without the adders' ``CON`` to ``SN`` arcs, per capturing clock and per
data edge, and writes the slacks to ``logs/views_<corner>_adder_arcs.txt``.
``flow/views_adder_arcs.py`` then adds each difference to the rise or fall
table of the matching setup arc and writes the corrected model into the
views, with a comment under the writer's first line::

    /* Setup raised by flow/views_adder_arcs.py from views_slow_adder_arcs.txt on 24 inputs, by what the full adders' carry-to-sum arcs (CON to SN) cost in flat timing, since the model writer leaves them out. */
    /*   page_data[145] against clk_core: rise +2.67 ps */
    ...
    /*   page_data[20] against clk_core: rise +6.09 ps, fall +33.20 ps */

The same 24 inputs are raised at every corner, by up to 33.2 ps at SS,
20.8 ps at TT and 13.3 ps at FF, on the falling edge of ``page_data[20]``.
That edge goes up by 33.2 ps while the port's worst slack moved 32.7 ps in
run ``views_fix-1``, because the worst slack without the arcs is on the
rising edge. The session also compares every output's setup and hold slack
with and without the arcs, and none moved by 0.05 ps at any corner. The step
would stop on such an output, and it was seen to fail on a table with one
output's setup moved by 5 ps and on a table cut before its last line.

The check has no per-port allowance any more and holds every port to the
derived tolerance. From ``build/views_corr/views_check/views.log``::

    timing slow: model minus flat slack allowed from -42.3 to +2 ps
    timing slow: setup model minus flat -16.6 (scan_out[4]) to +0.0 ps (ahb_hsize[1])
    timing slow: hold model minus flat -16.2 (scan_out[4]) to +0.0 ps (scan_in[9])
    timing fast: model minus flat slack allowed from -24.8 to +2 ps
    timing fast: setup model minus flat -13.1 (scan_out[2]) to +0.0 ps (scan_in[9])
    timing fast: hold model minus flat -12.9 (scan_out[4]) to +0.0 ps (scan_in[0])
    VIEWS CHECK PASS

On the 24 raised inputs the model reads 0.02 to 0.58 ps less setup slack than
flat timing at SS and 0.04 to 0.41 ps less at FF, and hold within 0.01 ps.
The same strict check on the writer's own models fails as it must. These
are the session's uncorrected models, put in place of the corrected ones in
``build/views_corr/views_raw``, and they are byte for byte those of run
``views_fix-1``::

    timing slow: setup model minus flat -16.6 (scan_out[4]) to +32.6 ps (page_data[20])
    timing fast: setup model minus flat -13.1 (scan_out[2]) to +12.6 ps (page_data[20])
    VIEWS CHECK FAIL: 33 misses

The three failing cases failed on their own faults alone. The cut on
``page_data[20]`` now fails on the bare tolerance::

    MISS timing slow: page_data[20] setup slack model 110.5 ps, flat 100.5 ps (+9.9)
    views-check-case carry_arc_changed: failed on its fault as it must

===========================================  ===============  ===============
Result                                       views_fix-1      views_corr-1
===========================================  ===============  ===============
``page_data[20]`` setup slack at SS, model   133.15 ps        100.49 ps
``page_data[20]`` setup slack at SS, flat    100.55 ps        100.55 ps
Worst model minus flat, setup at SS          +32.6 ps         +0.0 ps
Worst model minus flat, setup at FF          +12.6 ps         +0.0 ps
Per-port allowance in the check              up to 32.7 ps    none
Setup misses without allowance, SS / FF      21 / 12          0 / 0
Failing cases that failed as they must       3 of 3           3 of 3
===========================================  ===============  ===============

Shift mode and TT
-----------------

The functional models cannot stand in for scan shift, where ``scan_en`` and
``scan_mode`` are 1, both clocks run at 10 ns and the resets' paths to the
registers bypass the synchronizers. ``make views`` now writes a model per
corner in shift mode as well (``honeyeater_gpd_shift_CORNER.lib``), each in
its own session on the SPEF that the functional session of that corner
wrote, and raises its setup for the adders' arc the same way. The raise is
measured in shift mode and came out on the same 18 page data inputs, up to
8.74 ps at SS, 5.49 ps at TT and 4.24 ps at FF. The step stops if its table
times no input at all.

The check times both modes at SS, TT and FF. In shift, the resets' paths to
the outputs set the ports' worst setup (3,686 ps for ``rst_core_n`` at SS),
which hid their timing into the block, so both sessions also time every
input with its paths to the outputs cut, and the judge compares that slack
where it differs from the port's. Two cases were added: the SS shift
model's setup cut by 10 ps on ``scan_in[15]``, and on ``rst_core_n``
against ``clk_core``, which leaves the port's worst slack alone.

This was developed on a copy of run ``e1`` (``runs/clock_skew.rst``) as run
``h1``, and then ran in ``make signoff`` of ``release-1.1``. From its
``views.log``::

    timing typical: setup model minus flat -11.1 (page_ready) to +0.0 ps (ahb_haddr[0])
    timing shift slow: setup model minus flat -30.6 (cluster_data[191]) to +0.0 ps (scan_in[13])
    timing shift slow: 1254 port slacks compared, 655 ports, 2 of the slacks on inputs with their paths to outputs cut
    timing shift typical: setup model minus flat -11.1 (scan_out[6]) to +0.0 ps (page_data[80])
    timing shift fast: setup model minus flat -11.7 (scan_out[1]) to +0.0 ps (page_data[30])
    VIEWS CHECK PASS

All five failing cases failed on their own faults alone.

Not checked
-----------

The shift models carry the resets' recovery and removal as setup and hold
arcs, and only each reset's worst slack into the block is compared, which
for ``rst_core_n`` is a clock gate's enable rather than the synchronizer's
recovery. The model writer drops the exceptions that name ``-through`` or
``-to`` points, and the tiny top applies them again from the written SDC.
The raise is measured at ideal transitions and added to the
whole table, so the model's setup at slower input or clock transitions is
not checked. The correction covers FAx1 and HAxp5, but HAxp5 is not used, so
it is untested. The written SDCs were read only by the layout tool. The GDS
is compared by its extent, not its content, and holds no SRAM layout.
