Releases
========

Release 1.2
-----------

Release 1.2 is release 1.1 with the counter snapshot with clear, made as a
functional ECO on release 1.1's routed database. Its run ``release-1.2``
rebuilt and signed off release 1.1 again on the way, with the figures below
repeated, and is recorded in ``runs/eco_snapshot_clear.rst``.

Release 1.1
-----------

Run ``release-1.1`` is commit ``be6df4b``, built and signed off from a
clean clone with an empty build folder and the locked limits beside it, at
8 threads, by the same three commands as release 1.0 below. It differs from
release 1.0 in the clock skew stage after detailed routing
(``runs/clock_skew.rst``) and in the views, which now hold shift-mode
timing models and are checked at TT and in shift mode too. The RTL, the
constraints and every stage up to detailed routing are unchanged, and the
layout repeated release 1.0 exactly up to there: no gcell edge over at the
end of global routing and no router violation. The skew stage swapped 128
clock cells, and the ECO stage then added 37 cells (19 in release
1.0). ``make signoff`` took 37.0 minutes.

As printed by ``make signoff``::

    SIGNOFF PASS honeyeater_gpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-checks: all passed
    signoff-checks-cases: every case failed its check as it must
    VIEWS CHECK PASS
    make signoff: passed

The lock was compared and passed, and the figures were written to
``runs/signoff.csv``.

===========================  ================  ================  ================
Slack                        SS                TT                FF
===========================  ================  ================  ================
setup, func                  +20.6 ps          +169.8 ps         +217.3 ps
hold, func                   +11.1 ps          +12.3 ps          +11.2 ps
setup, shift                 +3,719.7 ps       +3,802.2 ps       +3,840.9 ps
hold, shift                  +11.1 ps          +12.3 ps          +11.2 ps
===========================  ================  ================  ================

===================================  ===============================================
Figure                               Value
===================================  ===============================================
Cells                                50,773 after synthesis, 63,288 placed, 63,306
                                     routed
Registers                            14,917
Die                                  261.7 x 133.94 um, 35,052 um2
Utilization                          55.3% after the scan swap
Clock, SS                            mean latency 246.7 ps, skew 28.0 ps, slew
                                     32.7 ps at TT, port registers within 17.4 ps
Power, workload at TT                122.3 mW, 92.7 mW of it the SRAMs' allowance
Static IR drop                       0.79% on VDD, 1.24% on VSS (8.7 mV)
Wire                                 668,824 um
Coverage                             100% of lines, 100% of branches
Mutants                              27 of 30, 19 of 20 in control
===================================  ===============================================

The clock figures are sign-off's arrivals at the 14,592 core registers in
its functional timing at SS; the clock tree check reads 246.1 ps and
27.7 ps on the same database. The power, the drop and every path into or
out of an SRAM rest on the SRAMs' typical-only timing views and abstract,
so they are estimates.

Every own check after sign-off passed, and every failing case failed on its
own fault. The clock tree check passed at SS (27.7 ps of spread, SRAM clock
pins within -10.6 to +11.2 ps of their branch) and at FF (24.6 ps, -4.3 to
+14.0 ps). Its case now fails on skew alone at both corners::

    MISS clk_core: skew 95.0 ps over 30 ps (u_extract.vertex_coarse_mask[0][6]$_DFFE_PP_/CLK at 236.2 ps, u_page_in.page_ready$_DFF_P_/CLK at 331.3 ps)
    CLOCK TREE FAIL slow: 1 misses
    MISS clk_core: skew 47.2 ps over 30 ps (u_header.entry_width[6][5]$_DFFE_PP_/CLK at 149.4 ps, u_page_in.page_ready$_DFF_P_/CLK at 196.6 ps)
    CLOCK TREE FAIL fast: 1 misses
    signoff-clock-tree-case: failed on skew at every corner as it must

Scan shift passed through all 16 chains (``SHIFT PASS 16 chains, 2919
shifts``), and no control output was unknown after reset on the routed
netlist. The figures of each check are in ``checks/README.rst``.

``make views`` wrote the GDS, LEF, netlist, the timing models at SS, TT and
FF in both modes, the SPEF per corner, an SDC per mode and the manifest, all
of run ``be6df4b``. The LEF, netlist and SPEF are byte for byte those of
the same flow at commit ``0bb5c88``, which was built and signed off the same
way just before (``make signoff: passed``); its release run was stopped
once ``be6df4b`` was ready. The views check passed in both modes at all
three corners::

    timing slow: setup model minus flat -30.6 (cluster_data[191]) to +0.0 ps (page_data[77])
    timing typical: setup model minus flat -11.1 (page_ready) to +0.0 ps (ahb_haddr[0])
    timing fast: setup model minus flat -11.7 (scan_out[1]) to +0.0 ps (page_data[25])
    timing shift slow: setup model minus flat -30.6 (cluster_data[191]) to +0.0 ps (scan_in[13])
    timing shift typical: setup model minus flat -11.1 (scan_out[6]) to +0.0 ps (page_data[80])
    timing shift fast: setup model minus flat -11.7 (scan_out[1]) to +0.0 ps (page_data[30])
    VIEWS CHECK PASS

The release run of sign-off took 24.2 minutes on the same build and
compared the figures just recorded. As printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS honeyeater_gpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty: nothing that the project checks is missed.
The pictures in ``runs/pictures`` (``routed.png``, ``congestion.png``) are
of this build.

After the release, commit ``b75f1d0`` moved the bank rows, pairs and spine
edges that the station fences and the tie-cell fences both work out into
one file (``flow/bank_field.tcl``). Run ``e2`` reran the flow from a copy of
this build: the global placement and global route databases came out byte
for byte the same, so no later stage ran again and the final DEF's MD5
(``53e420ac``) is the release's.

Release 1.0
-----------

Run ``release-1.0`` is the release candidate, commit ``34749c0``, built and
signed off from a clean clone with an empty build folder and the locked
limits beside it, at 8 threads::

    make signoff SIGNOFF_ARGS=--record
    make views
    signoff run signoff/honeyeater_gpd.toml --release -j 6 --out build/signoff_release

``make signoff`` took 36.4 minutes from synthesis to the last check. The
layout repeated run ``o1`` of ``runs/integration.rst`` exactly: global
routing ended with no gcell edge over, detailed routing and the ECO stage's
routing with no violation, and the ECO stage added 19 hold cells.

As printed by ``make signoff``::

    SIGNOFF PASS honeyeater_gpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared and passed, and the figures were written to
``runs/signoff.csv``.

===========================  ================  ================  ================
Slack                        SS                TT                FF
===========================  ================  ================  ================
setup, func                  +20.6 ps          +170.4 ps         +217.5 ps
hold, func                   +11.3 ps          +12.4 ps          +11.2 ps
setup, shift                 +3,719.7 ps       +3,802.2 ps       +3,840.9 ps
hold, shift                  +11.3 ps          +12.4 ps          +11.2 ps
===========================  ================  ================  ================

===================================  ===============================================
Figure                               Value
===================================  ===============================================
Cells                                50,773 after synthesis, 63,288 placed
Registers                            14,917
Die                                  261.7 x 133.94 um, 35,052 um2
Utilization                          55.3% after the scan swap, 58.3% routed
Clock, SS                            mean latency 246.2 ps, skew 33.4 ps, slew
                                     32.7 ps at TT, port registers within 17.7 ps
Power, workload at TT                122.4 mW, 92.7 mW of it the SRAMs' allowance
Static IR drop                       0.79% on VDD, 1.24% on VSS (8.7 mV)
Wire                                 668,814 um, 783,807 vias
Coverage                             100% of lines, 100% of branches
Mutants                              27 of 30, 19 of 20 in control
===================================  ===============================================

The power, the drop and every path into or out of an SRAM rest on the
SRAMs' typical-only timing views and abstract, so they are estimates.

Own checks
~~~~~~~~~~

Every own check after sign-off passed except the clock tree check, and
every failing case failed on its fault except the clock tree's. From the
log::

    FLOORPLAN CHECK PASSED
    CELLS PASS
    PORT CLOCK PASS func slow
    BUS HOPS PASS
    BUS PLAN PASS
    MISS clk_core: skew 35.1 ps over 30 ps (u_extract.vertex_offset_payload[43]$_DFFE_PP_/CLK at 230.2 ps, u_rob.vertex_section_slot[1]$_DFFE_PP_/CLK at 265.3 ps)
    MISS clk_core: SRAM clock pin u_rob.g_vertex_bank[6].u_bank.u_macro/rclk +15.3 ps from the flops of branch south
    MISS clk_core: SRAM clock pin u_rob.g_triangle_bank[2].u_bank.u_macro/wclk +16.4 ps from the flops of branch south
    CLOCK TREE FAIL slow: 3 misses
    signoff-checks: failed: signoff-clock-tree
    signoff-checks-cases: failed: signoff-clock-tree-case
    VIEWS CHECK PASS
    make signoff: failed

The clock tree's case adds three delay cells in front of one register's
clock pin and must fail on that alone. At SS it failed on that register and
on the same two SRAM pins as the block, so it cannot be told apart until
the block passes. Scan shift passed through all 16 chains (``SHIFT PASS 16
chains, 2919 shifts``), and no control output was unknown after reset on
the routed netlist (``XPROP PASS 12 control outputs known for 400 clk_core
and 160 clk_ahb cycles``).

Views
~~~~~

``make views`` wrote the GDS, LEF, netlist, the timing models and SPEF at
SS, TT and FF, an SDC for each mode and the manifest, all of run
``34749c0``. The manifest marks the tree dirty, because the sign-off run
had just rewritten ``runs/signoff.csv``, and names that file. The views check passed: on 655 ports the
models read within 0.0 to -12.9 ps of flat timing at SS and 0.0 to -8.8 ps
at FF (model less than flat), the netlist and each SPEF loaded with no net
unannotated, and the LEF's 659 pins and the GDS's extent equal the routed
block's.

Release bars
~~~~~~~~~~~~

The release run of sign-off took 25.9 minutes on the same build and
compared the figures just recorded. As printed::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS honeyeater_gpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The open clock tree miss is the project's own row in ``signoff/pending``,
which sign-off does not read, so it did not stop the release bars.
