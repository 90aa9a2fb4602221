First whole sign-off
====================

The block was rebuilt from RTL to GDS at commit ``cbc7edb`` (the counter
and ``CTRL.ENABLE`` fixes) and the whole sign-off was run on it for the
first time (``signoff run signoff/honeyeater_gpd.toml -j 6``, 30 minutes).
Both modes were timed at SS, TT and FF. The verdict was FAIL: 23 checks
passed and five failed.

========================  ========  ==========================================================
Check                     Result    Figure or cause
========================  ========  ==========================================================
slack, corners            pass      setup +27.4 ps (func, SS), hold +6.2 ps (func, FF)
clocks, electrical, sdc   pass      skew 27 ps, port registers within 14 ps, clock slew 30 ps
bench, gatesim            pass      12 runs on RTL, synthesis netlist and routed netlist
coverage                  pass      lines 99.3%, branches 98.6%
equiv, rtl                pass      56 of 49,564 points rest on random cycles in ``rtl``
placement, routing, lvs   pass      0 router violations, utilization 58.4% after routing
power                     pass      121.9 mW, of which 93.1 mW in the 22 SRAMs
structure                 fail      27 unread AHB inputs not listed
crossings                 fail      1,203 crossings with no entry
ir                        fail      VDD 20.4%, VSS 7.0% (limit 3%)
drc                       fail      7 markers of M7.W.2 (maximum M7 width across the layer)
mutants                   open      24 of 30 (bar 26), control 17 of 20
record                    fail      no row yet in ``runs/signoff.csv``
========================  ========  ==========================================================

Structure and crossings
-----------------------

Both failed for want of entries, not on the design. ``HWDATA[31:6]`` and
``HTRANS[0]`` are never read, since the widest register field is six bits
and NONSEQ and SEQ transfers are served alike. The crossings are the two
reset ports with their synchronizers, the handshake levels and event
toggles into ``gpd_sync`` stages, and the control value and the counter
snapshot, which are held while their handshake is out. The raw reset ports
also reach every synchronously reset flop through the synchronizers'
asynchronous clear, which is the intended assertion. These are listed in
``signoff/honeyeater_gpd.toml`` with their reasons, and both checks passed
on the same layout afterwards (``--only crossings,structure``).

IR drop and DRC
---------------

The grid had M6 and M8 straps that both run east-west, joined only where an
M6 strap happened to lie under an M8 strap. Seven such places carried the
whole block's current down from the mesh, through via arrays 257 um long.
Those arrays were also the seven DRC markers, since their M7 landing is far
wider across the layer than M7 allows. The worst drop (143 mV) was at the
north-east triangle bank, the farthest from the bumps, whose east column
then lay 40 um inside the die.

The grid now has vertical M7 straps every 12.5 um that join M6 to M8 at each
crossing, and the bump map is centred on the block. That alone brought the
drop to 6.0% on both rails (run ``grid-m7``, ``--only power,ir,drc,routing``
on the new layout). What remained was shared between the spreading in the
M9 straps next to each feed point (11 mV), the M6 straps over the SRAMs
(9 mV), and the single cuts from M5 to the macros' M4 bars (5 to 7 mV).
The final grid halves the M8 and M9 pitch, gives the SRAMs their own M5, M6
and M7 straps, and feeds each bump over a 16 um pad on the straps under it
(run ``grid-macro``, same checks).

===========================  ==========  ==========  ==========  ==========
Grid                         VDD drop    VSS drop    DRC         Setup SS
===========================  ==========  ==========  ==========  ==========
M6 to M8 where they overlap  20.4%       7.0%        7 markers   +27.4 ps
M7 straps, centred bumps     6.0%        6.1%        not run     +17.4 ps
Mesh at 6.4 um, SRAM straps  0.77%       1.26%       0           +7.0 ps
===========================  ==========  ==========  ==========  ==========

Setup in the first row is sign-off's; the others are the flow's own reading
after extraction, which came out 6 ps under sign-off's on the first run. The
worst path of the last row is the index decoder's first prefix stage (a
chain of sixteen full adders), away from the SRAMs, so the loss is most
likely placement noise rather than the tracks that the new straps take.

Other changes from this run
---------------------------

The four-state check of the routed netlist (``make xprop``) found the
output port's side-band bits unknown for 400 cycles after reset while
``cluster_valid`` was low; they are now reset. Hold repair now aims at a
12 ps margin, since 5 ps left 6.2 ps at FF, and the top level reads hold
inside a block a few picoseconds worse.
