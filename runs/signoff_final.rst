Sign-off of the frozen RTL
==========================

The block was rebuilt from RTL to GDS with the frozen RTL (``f47c543``) and
the grid of ``c144264``, at 8 threads, and the whole sign-off was run on it
from a clean checkout of ``c144264`` (``signoff run
signoff/honeyeater_gpd.toml --record -j 8``, 25 minutes). The verdict was
SIGNOFF PASS: 27 checks passed and none failed. The lock was not compared in
that checkout, which has no copy of the locked limits beside it; it passes
in CI and in the project folder.

===========================  ================  ================  ================  ================
Slack                        func, SS          func, FF          shift, SS         shift, FF
===========================  ================  ================  ================  ================
setup                        +35.9 ps          +228.2 ps         +3,700.1 ps       +3,829.8 ps
hold                         +28.7 ps          +6.5 ps           +28.7 ps          +6.5 ps
===========================  ================  ================  ================  ================

At TT the functional slacks are +182.7 ps (setup) and +16.1 ps (hold). The
worst hold paths at FF are scan inputs and AHB inputs into their first
register, with a minimum input delay of 0 at the mean clock arrival.

===================================  ===============================================
Figure                               Value
===================================  ===============================================
Cells                                50,891 after synthesis, 64,190 placed with
                                     buffers, hold and clock cells (338,371 fill
                                     and taps apart)
Registers                            14,911
Utilization                          55.3% after the scan swap, 58.5% routed
SLVT share                           10.0% of standard cells (``make signoff-cells``)
Clock                                skew 21.7 ps, insertion 276 ps at SS, slew 29.8 ps
Port registers                       within 9.0 ps of the mean at SS
                                     (``make signoff-port-clock``: 8.9 ps)
Power (workload, TT)                 122.5 mW, 93.1 mW of it in the 22 SRAMs
IR drop                              0.77% on VDD, 1.26% on VSS (8.8 mV)
DRC                                  no marker outside the kit's stock rules, on 76
                                     of the die's 378 windows
Router violations                    0
Mutants                              26 of 30 (bar 26), control 18 of 20 (bar 14)
Coverage                             lines 100%, branches 100%
===================================  ===============================================

The equivalence check (``equiv``) proved the routed netlist equal to the
synthesized one. The check against the RTL (``rtl``) proved all but 60 of
49,612 points, which rest on 20,000 random cycles; they are the header's
per-entry beat counts. Gate-level simulation passed every bench run on both
netlists from four starts each. Scan shift passed through all sixteen chains
on the routed netlist (2,919 shifts), and no control output was unknown
after reset (``make scan-shift xprop``). Every bus hop of the bus plan has
positive slack at SS, the tightest +32.3 ps (``make signoff-bus-hops``).

Sign-off lines::

    PASS  crossings    9 of 9 items passed, 227 s
    PASS  slack        45 of 45 items passed, 308 s
    PASS  coverage     5 of 5 items passed, 404 s
    PASS  routing      5 of 5 items passed, 769 s
    PASS  power        4 of 4 items passed, 817 s
    PASS  gatesim      24 of 24 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 1315 s
    PASS  clocks       16 of 16 items passed, 1506 s
    SIGNOFF PASS honeyeater_gpd: 27 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record

What is still open or unchecked. Global routing ends 9 gcell edges over its
20% track reserve, by one or two tracks, at the mouth of a north pair channel
near x 202 um and at the north pins; detailed routing closes clean. Hold at
FF is only 6.5 ps, on port inputs, and the top level's flat timing may read
a few picoseconds less. DRC runs on 76 of the die's 378 windows a draw. Three
more draws on the same layout (``--only drc --seed`` 2, 3 and 4) found no
marker outside the kit's stock rules either, so at most 304 windows have been
checked, fewer where the draws overlap. The SRAMs' timing and power rest on their typical
views and the 3 mW estimate, so the paths through them and the IR drop are
estimates. The bump map is taken as centred on the block. The mutant run in
this sign-off used the bench of ``c144264``; the bench of ``6313f0e`` catches
27 of 30 (run ``so_tb_final``). The picture is ``pictures/routed.png``.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff`` was then run in a fresh clone of commit ``8a7778e``, with an
empty build folder (run ``make-signoff-1``, 36.6 minutes on 15 cores that CI
shared for part of the time). It rebuilt the block to GDS, ran the whole
sign-off, which passed with the lock and the record compared too (29 checks
passed, SIGNOFF PASS), and then the project's own checks. The figures equal
those of ``final-1``, since the RTL, flow and thread count are the same.

=====================================  ==========================================
Own check                              Result
=====================================  ==========================================
floorplan and scan targets             pass (55.3% after the scan swap)
scan shift, routed netlist             pass, 16 chains; three broken cases fail
unknowns after reset, routed netlist   pass, 12 outputs; the open-input case fails
SLVT share                             10.0%; the 40% case fails
utilization after the scan swap        55.3%; the case without the swap fails
port registers' clock                  8.9 ps at SS; the delayed-register case
                                       fails in every mode and corner
bus-plan hops                          all 23 positive; the renamed and the slow
                                       station cases fail
=====================================  ==========================================

The log ends::

    SIGNOFF PASS honeyeater_gpd: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    signoff-checks: all passed
    signoff-checks-cases: every case failed its check as it must
    make signoff: passed

