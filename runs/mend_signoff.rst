Four mends laid out and signed off
==================================

Review rows D1 to D4 change release 1.1's RTL, which release 1.2 and the grade
build on, the testbench, the sign-off configurations and the floorplan check.
No ECO on a routed database can carry the datapath change of D1, so every
release was laid out again from its RTL by the released flow: release 1.1 in
``build/flow``, release 1.2 in ``build/eco/flow`` (no longer the ECO of
``flow/eco_snapshot_clear.tcl``) and the grade in ``build/grade_1200/flow``.
All runs below are in one build folder on this machine, at 8 threads. The
layouts that replaced them, with the clock tree's trunk and gate rules and
the port nets kept in every release, are in ``runs/clock_trunk.rst``.

Layouts
-------

Every layout now places its pins from ``flow/pins.txt``. The first layout of
release 1.1 with the register mends placed its pins with the pin placer, which
moved 607 of them, and release 1.2's frozen check failed on them against that
DEF. The flow changes of ``runs/relayout_checks.rst`` (no scan chain ending on
a bus register, the grade's clock and ECO settings in the released settings,
clock gate copies for far sinks) are in all three.

==============  ==========  ============  ===========  ===========  ========  ======================
Run             Commit      Release       ECO setup    ECO hold     Overflow  Own checks
==============  ==========  ============  ===========  ===========  ========  ======================
mend-11         dc54879     1.1           +20.4 ps     +12.1 ps     5         clock tree fails at SS
mend-12         dc54879     1.2           +12.7 ps     +12.1 ps     3         all pass
grade-mend-1    33bc809     grade         +27.4 ps     +15.1 ps     11        clock tree fails at FF
grade-aim-9     33bc809     grade, trial  +27.4 ps     +15.1 ps     11        clock tree passes
grade-aim-7     33bc809     grade, trial  +27.4 ps     +15.1 ps     11        clock tree passes
grade-mend-2    ec9db59     grade         +27.4 ps     +15.1 ps     11        all pass
grade-mend-3    9270436     grade         +17.2 ps     +15.1 ps     1         clock tree fails at SS
==============  ==========  ============  ===========  ===========  ========  ======================

ECO setup is at SS and ECO hold at FF, as the ECO stage's last round reads
them. Overflow is the gcell edges left one track over the 20% reserve after
global routing. Each layout took 10 to 12 minutes from synthesis to GDS.

Grade clock tree at FF
----------------------

On grade-mend-1 the clock tree check failed at FF alone::

    MISS clk_core: SRAM clock pin u_rob.g_vertex_bank[10].u_bank.u_macro/rclk +15.9 ps from the flops of branch north
    MISS clk_core: SRAM clock pin u_rob.g_vertex_bank[11].u_bank.u_macro/rclk +15.7 ps from the flops of branch north

The skew stage times SS alone and had brought every SRAM clock pin within
11.3 ps of its branch there. The two trials ran the grade's settings with a
lower aim for the SRAM pins (9 and 7 ps) through a settings file outside the
repository. With 9 ps the pins read +8.0 ps at SS and +14.8 ps at FF, with
7 ps +7.0 ps (within -9.8) at SS and +14.4 ps at FF. The ECO's slacks did not
move. ``flow/grade_1200.tcl`` now sets 7 ps, and grade-mend-2 rebuilt
grade-aim-7's DEF byte for byte (md5 ``5ea11ea5``)::

    clk_core all      14847     42    232.1    240.8    259.2    27.1     7-9
    clk_core: 42 SRAM clock pins at -9.8 to +7.0 ps from the flops of their branch
    CLOCK TREE PASS slow
    clk_core all      14847     42    143.8    154.6    170.5    26.7     7-9
    clk_core: 42 SRAM clock pins at -3.2 to +14.4 ps from the flops of their branch
    CLOCK TREE PASS fast

Grade port buffer
-----------------

Sign-off on grade-mend-2 failed its electrical check on one item::

    FAIL  electrical   12 of 13 items passed, 1089 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cluster_ready

The placement stage's timing repair had already put a buffer of its own on
``cluster_ready`` before ``buffer_ports`` ran, and the repair stage's timing
repair then moved an ``OR2`` onto the port's net beside an inverter. Releases
1.1 and 1.2 kept one buffer on every port that switches. The grade now sets
``port_nets_kept``, which marks the nets from the ports to their buffers
dont-touch right after ``buffer_ports`` (``flow/repair.tcl``). On grade-mend-3
every switching input drives one buffer. The changed placement gave a deeper
tree: the skew stage read a mean insertion of 262.0 ps at SS, levels 8 to 9,
against 240.8 ps on grade-mend-2, so the clock tree check now fails at SS on
the plan's 250 ps, while spread (27.0 and 26.3 ps) and SRAM pins (within
7.1 ps at SS and 6.9 ps at FF) pass. Global routing ended with one gcell edge
over the reserve, against 11.

The first sign-off of grade-mend-3 then failed its grid check::

    FAIL  grid         6 of 7 items passed, 305 s
            fail pins: 648244 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_1000/VDD, ...

The loop over ``get_ports *`` had marked the ``VDD`` and ``VSS`` nets
dont-touch too, and the final stage's ``global_connect`` leaves a dont-touch
net alone, so no filler was tied to its supplies. The final stage now frees
the supply nets before it connects the fill (commit ``fdb6f4e``). Only the
final stage and the GDS ran again for the grade. Releases 1.1 and 1.2 reran
their final stage too and wrote the same DEF byte for byte (md5 ``a611c367``
and ``7a6c3c7d``).

Release 1.1's clock tree
------------------------

Release 1.1's own checks pass but for the clock tree at SS, where the mean
insertion is over the plan's 250 ps::

    clk_core all      14587     42    248.9    256.7    276.0    27.1     7-9
    MISS clk_core: mean insertion 256.7 ps over 250 ps

The tree builder left the mean at 255.3 ps before the skew stage, with the
reorder buffer's ``tag_busy`` registers at the late end, and the skew stage
can only slow the early cells. Release 1.2's tree on the same flow reads
248.4 ps and the grade's 240.8 ps. Release 1.1 is no longer delivered, and this
miss was not worked further.

Reset crossings
---------------

Sign-off's crossings check lists every register that a reset's assertion
reaches. The configurations now name them (``signoff/reset_crossings.py``
writes the entries from the check's report): 131 registers that reset for
releases 1.1 and 1.2, 129 for the grade, and entries of their own for the AHB
read data, release 1.2's and the grade's snapshot clear flag, the first stages
of the synchronizers that carry each reset into the other domain, and the unit
clock gates. On the new layouts the check passed (12 of 12 for release 1.1,
14 of 14 for release 1.2 and the grade). With the grade's entries, a grade
netlist built from the RTL before the register mends (the copy enable with
its reset term) fails::

    FAIL  crossings    13 of 14 items passed, 130 s
            fail unlisted/func: 224 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_regs.u_core.snapshot_counters[9] (clk_core).

Mutants
-------

The throughput mend left release 1.1's mutant check at 25 of 30 (83.3%,
under 85%): mutant 3 (the vertex section's done flag inverted where a slot's
vertices are marked written) and mutant 7 (the packer's clock gate term stuck
at 0) survived besides 2, 17, 25 and 105. The ``limits`` run now ends with
pages that fill the eight slots with vertex sections ending at successive
edges, which catches mutant 3 (``tb/README.rst``, Successive vertex sections):
26 of 30 (86.7%) and 19 of 20. Mutant 7 is a candidate equivalent, with the
reasoning in ``tb/README.rst``.

Sign-off
--------

Release 1.2, run ``so-mend-12`` (``signoff run
signoff/honeyeater_gpd_snapshot_clear.toml -j 6 --record`` at commit
``490b627``, on the layout of mend-12)::

    PASS  frozen       4 of 4 items passed, 380 s
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS honeyeater_gpd-snapshot_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run (at ``33bc809``) failed its frozen check alone, because it read
release 1.1's final DEF while that layout was being rebuilt with the pin
file. Setup +23.0 / +181.5 / +218.7 ps and hold +30.7 / +18.1 / +10.9 ps at
SS / TT / FF, coverage 100% of lines and branches, mutants 86.7% and 95%.

The grade, run ``so-mend-grade`` (``signoff run
signoff/honeyeater_gpd_1200.toml -j 6 --record`` at commit ``fdb6f4e``, on
the layout of grade-mend-3 with the final stage run again)::

    PASS  electrical   13 of 13 items passed, 578 s
    PASS  grid         7 of 7 items passed
    SIGNOFF PASS honeyeater_gpd_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +22.7 / +103.0 / +139.8 ps and hold +33.0 / +22.4 / +11.9 ps, coverage
100% and 99.8%, mutants 86.7% and 90%. Release 1.1's whole sign-off was not
run on mend-11, and no ``--release`` run was made on the new layouts.
