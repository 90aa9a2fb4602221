Release 1.0
===========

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

Sign-off
--------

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
----------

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
-----

``make views`` wrote the GDS, LEF, netlist, the timing models and SPEF at
SS, TT and FF, an SDC for each mode and the manifest, all of run
``34749c0``. The manifest marks the tree dirty, because the sign-off run
had just rewritten ``runs/signoff.csv``, and names that file. The views check passed: on 655 ports the
models read within 0.0 to -12.9 ps of flat timing at SS and 0.0 to -8.8 ps
at FF (model less than flat), the netlist and each SPEF loaded with no net
unannotated, and the LEF's 659 pins and the GDS's extent equal the routed
block's.

Release bars
------------

The release run of sign-off took 25.9 minutes on the same build and
compared the figures just recorded. As printed::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS honeyeater_gpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The open clock tree miss is the project's own row in ``signoff/pending``,
which sign-off does not read, so it did not stop the release bars.
