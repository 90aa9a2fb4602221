Release 1.2 laid out again: bus plan and clock tree
===================================================

Release 1.2 is now laid out from its RTL by the released flow in
``build/eco/flow``. On the first such layout (run ``eco``, commit ``fa301be``)
two of the block's own post-layout checks failed: the bus plan on index bus
wire in two vertex pair channels, and the clock tree on skew at both corners.
A trial (run ``eco-t1``) added the grade's closure settings through a trial
settings file: the ECO's second reading of the constraints after extraction,
clock leaf nets on M4 to M7, the skew stage's 0.1 ps tolerance, and the
channel split of ``flow/channel_clear.tcl`` for the two lane buses and the
index bus. The split found no net of the shape it handles, and both checks
still failed::

    MISS bus index bus: 6.9 um in the vertex pair 0 north channel, which it is not planned to cross
    MISS bus index bus: 23.9 um in the vertex pair 2 north channel, which it is not planned to cross
    MISS clk_core: skew 30.5 ps over 30 ps (u_page_in.spare_data[25]/CLK at 146.1 ps, u_rob.expected_tag[2]/CLK at 176.5 ps)

Index bus in the vertex channels
--------------------------------

Both misses are one net. Chain 13 ended on ``u_rob.u_packer.write_address[13]``
at (238.3, 93.3) um, at the spine's north edge below triangle pair 4. The
packer's outputs are the last hop of the index bus, and the check follows a
bus through buffers and inverters, so the flop's scan output, through repair's
buffers to ``scan_out[13]`` on the north edge at x 107.8 um, counted as index
bus wire. Global routing gave the 68 um leg from the buffer at (194.6, 92.8) to
the inverter at (126.9, 119.2) a vertical guide up the channel of vertex pair 2
and an M6 guide west over the north bank row at y 119.4 um. The detailed router
put the vertical on M7 inside the channel (23.9 um between the banks) and
dropped to M4 across the channel of vertex pair 0 (6.7 um), where the banks
do not block it::

    NET net11912 (packer, last hop)
       seg pair 2 north M7 (194.43 92.99)-(194.46 112.35)
       seg pair 2 north M7 (194.30 112.32)-(194.34 118.62)
       seg pair 0 north M4 (141.12 119.18)-(147.82 119.21)
       drv rebuffer12624/Y BUFx3_ASAP7_75t_R (194.62 92.75)
       load _055105_/A INVx1_ASAP7_75t_R (126.93 119.20)

Every chain whose strip lies under the bank field ends at the top of its
strip's east half, next to the north bank row, and its scan port lies west of
the field on the north edge, so its last wire always crosses the north row
somewhere. Five of the fifteen core chains ended on bus registers (chains 9 to
12 on the bank-side station, chain 13 on the packer). Scan stitching now ends a
chain on the nearest flop that is neither a synchronizer's first stage nor a
bus register: the layer plan's drivers, the stations and the packer
(``scan_end_kept_off``). The scan wire then crosses the row as a wire of its
own, which the bus plan does not restrict.

Late reorder buffer registers
-----------------------------

On ``eco-t1`` the 60 latest registers at FF all belong to ``u_rob``, and the
latest are its control registers at the spine's west mouth (``expected_tag``,
``expected_sequence``, ``slot_index_error``, ``slot_free`` and the slot flags,
x 130 to 150 um). Their clock ran from the root buffer at the north edge to the
leaf buffer at (117.8, 78.2) um, then 89 um east on a 201 um net to the
reorder buffer's coarse gate at (206.6, 66.0) um, and back west through three
buffers on nets of 141, 80 and 42 um. The registers sit behind SLVT buffers and
an SLVT gate, so the skew stage could not move them (``late end stays at
u_rob.expected_tag[2]``), and it pulled the early end up instead with 931
slower flavours, which took setup at SS from +14.2 to +7.0 ps. Most of their
delay is wire, which gains less than the cells at FF, so they were further
behind there (30.5 ps against 27.7 at SS). Release 1.1's late end,
``u_rob.slot_free[2]`` behind an SLVT gate with 55 um of leaf wire, is the same
group of registers.

Before the tree is built, a clock gate's sinks that lie more than 50 um from
it and nearer its clock source than the gate get a copy of the gate at their
centre, one copy for each side of the gate with at least 20 such sinks
(``clock_gate_reach``, ``clock_gate_group``, ``flow/cts.tcl``). Sinks beyond the
gate keep it, because a copy there lengthens their way: a first rule without
the source test also copied the extraction and header gates for their south
sinks, and on ``eco-t1``'s placement the builder's own estimate of the latest
register rose from 261.3 to 279.1 ps. With the test it fell to 254.2 ps and
the estimated skew from 26.6 to 20.2 ps, and release 1.2 gets two copies::

    clock gate copy: u_extract.u_clock_gate.u_icg_east for 132 sinks east of u_extract.u_clock_gate.u_icg
    clock gate copy: u_rob.u_gate.u_icg_west for 63 sinks west of u_rob.u_gate.u_icg

The grade's three closure settings served release 1.2 as well (spread 34.6 to
27.7 ps at SS on ``eco-t1``), so they moved into ``flow/settings.tcl`` and the
grade keeps them from there. The channel split stays a grade setting, since
it found nothing here.

Results
-------

Run ``eco-t2`` had the three changes on release 1.2's RTL. The final runs
``eco-close`` and ``release-close`` are ``make eco-gds`` and ``make gds`` of
commit ``94436c5`` with their checks, at 8 threads.

=============================================  ===============  ===============  ===============
Figure                                         ``eco``          ``eco-t1``       ``eco-close``
=============================================  ===============  ===============  ===============
Index bus wire in vertex pair channels         7.1, 22.0 um     6.9, 23.9 um     none
Chains ending on a bus register                5                5                0
Clock spread before the skew stage, SS         43.0 ps          41.3 ps          31.7 ps
Cells swapped by the skew stage                123              931              71
Clock spread, check, SS / FF                   34.6 / 34.1 ps   27.7 / 30.5 ps   27.0 / 19.9 ps
Latest register, SS                            expected_tag[2]  expected_tag[2]  arrival_left[3]
Mean insertion, check, SS                      238.4 ps         239.0 ps         231.3 ps
SRAM clock pins from their branch, SS          -10.9 to +12.0   -9.4 to +12.0    -1.1 to +11.6
Setup after the ECO, flow's timing, SS         +12.7 ps         +6.8 ps          +16.0 ps
Hold after the ECO, flow's timing, FF          +12.1 ps         +12.1 ps         +12.1 ps
Cells added by the ECO                         50               92               34
Worst bus hop, setup SS / hold FF              -                +7.0 / +12.1 ps  +22.2 / +12.1 ps
SLVT share of standard cells                   -                11.3%            11.4%
Gcell edges over the reserve, global routing   6                3                6
Layout, floorplan to GDS                       528 s            751 s            654 s
=============================================  ===============  ===============  ===============

The layout of ``eco-t2`` and that of ``eco-close`` are the same (final DEF
md5 ``bda08607``). ``make eco-checks`` on ``eco-close`` printed::

    FLOORPLAN CHECK PASSED (grid stage, 55.40%; stitched stage; legal stage, final DEF)
    SHIFT PASS 16 chains, 2919 shifts
    XPROP PASS 12 control outputs known for 400 clk_core and 160 clk_ahb cycles
    cells: SLVT 11.4% of standard cells (limit 35%)
    port-clock func slow clk_core: 886 port registers, worst 16.5 ps from the mean
    BUS HOPS PASS
    bus-plan index bus crosses triangle pair 4 north, triangle pair 4 south
    BUS PLAN PASS
    CLOCK TREE PASS slow
    CLOCK TREE PASS fast
    eco-checks: all passed

Release 1.1
-----------

``release-close`` is ``make gds`` of the same commit on release 1.1's RTL, with
its checks (``make check check-legal scan-shift xprop signoff-checks``). The
scan stitching moved five chain ends off bus registers, and the tree got two
gate copies (the reorder buffer's 152 sinks west of its gate, the extraction
gate's 145 east of it). The layout took 587 s after 68 s of synthesis. Every
check passed but the clock tree at FF::

    FLOORPLAN CHECK PASSED (grid stage, 55.46%; stitched stage; legal stage, placed and final DEF)
    SHIFT PASS 16 chains, 2919 shifts
    XPROP PASS 12 control outputs known for 400 clk_core and 160 clk_ahb cycles
    cells: SLVT 10.9% of standard cells (limit 35%)
    port-clock func slow clk_core: 885 port registers, worst 18.3 ps from the mean
    BUS HOPS PASS
    bus-plan index bus crosses triangle pair 4 north, triangle pair 4 south
    BUS PLAN PASS
    CLOCK TREE PASS slow
    MISS clk_core: SRAM clock pin u_rob.g_vertex_bank[8].u_bank.u_macro/wclk +15.5 ps from the flops of branch north
    CLOCK TREE FAIL fast: 4 misses

The register spread is 27.1 ps at SS and 28.1 ps at FF, and the mean insertion
242.7 ps at SS. The four misses are the clock pins of vertex bank 8 and
triangle bank 1, +15.0 to +15.5 ps from the 165 flops of the north branch at
FF, which the skew stage had brought to +12.0 ps at SS. Those flops are mostly
the register block's counters and the index prefix stage (mean 154.2 ps at
FF), while the reorder buffer's SRAM gates arrive with its own registers. The
skew stage trims at SS alone. The flow's ECO ended with setup +13.6 ps at SS
and hold +9.7 ps at FF, short of the 10 ps kept for the chip's flat timing, on
``u_extract.vertex_lanes_data[19]`` to ``u_dequant.sum_word[0][19]``, a single
full adder whose capture clock arrives 43 ps after its launch clock at FF. The
repair found no change that kept the rest (its second round changed nothing).
The reorder buffer's control registers are no longer at either end of the
tree: the latest registers are ``u_dequant``'s (``vertex_address[6]``, 261.5 ps
at SS), whose gate got no copy.

A trial of release 1.1 without the gate copies (run ``release-t1``, the same
commit with ``clock_gate_group`` raised past any count) shows what the copies
did there:

=============================================  ===============  ===============
Figure, release 1.1                            ``release-t1``   ``release-close``
=============================================  ===============  ===============
Gate copies                                    none             2
Latest register before the skew stage, SS      slot_vertices    vertex_address
                                               _written[0]      [6] (dequant)
Clock spread before the skew stage, SS         41.8 ps          38.9 ps
Cells swapped by the skew stage                694              347
Setup at SS after the skew stage               +15.9 to +4.3    +12.3 to +12.0
Clock spread, check, SS / FF                   27.0 / 29.0 ps   27.1 / 28.1 ps
SRAM clock pins from their branch, FF          -0.1 to +12.7    +0.7 to +15.5
Setup / hold after the ECO, flow's timing      +4.3 / +12.1 ps  +13.6 / +9.7 ps
Clock tree check                               passes           fails at FF
=============================================  ===============  ===============

Without the copies the reorder buffer's slot registers were again the late
end, and the skew stage held the spread at 27 ps by slowing the early end at
a cost of 11.6 ps of setup, which left +4.3 ps after the ECO and 29.0 ps of
spread at FF. With them, the spread and setup are better but the SRAM clock
pins of the north row read late at FF and 2.4 ps of the hold kept is lost.
Neither build passes every check on both releases, and the copies stay in
the flow for the release 1.2 result and the setup they keep. The open points
are in ``signoff/pending``: the skew stage should judge the SRAM offsets at FF
as the check does, and the hold of the lane to dequantize hop needs a look.


On ``eco-close`` the cases of the two checks failed as they must::

    signoff-bus-plan-case: failed on the moved index_station as it must
    MISS clk_core: skew 107.7 ps over 30 ps (... u_page_in.page_ready$_DFF_P_/CLK at 328.5 ps)
    MISS clk_core: skew 53.9 ps over 30 ps (... u_page_in.page_ready$_DFF_P_/CLK at 195.5 ps)
    signoff-clock-tree-case: failed on skew at every corner as it must

Not run: sign-off itself (timing at every corner, DRC, LVS), the other failing
cases, the grade, and equivalence of the final netlist. The flow's own
equivalence reads the stitched netlist, before the gate copies exist. Global routing still ends
with gcell edges one track over the 20% reserve, as the first layout of
release 1.2 did, where the block's target is none.
