RTL of the 1,200 MHz grade
==========================

The grade's RTL changes (``grade/speed_1200.patch``) were made unit by unit,
each judged at placement on the full design before the next, and then merged.
Every figure below is at placement with ideal clocks unless it says routed.
The reference is release 1.2's RTL placed with the same flow (the pin file
included). Synthesis redraws its sums with any change of the text, so paths
that a change did not touch moved by 20 to 45 ps between runs, and only
differences beyond that are read as gains.

Causes
------

Synthesis aims at the clock only while it can reach it. Where one path misses
by more than it can recover, it builds the rest for area, and every wide sum
of the block becomes a ripple chain: the 21-bit dequantize adds took about
740 ps that way. The same happens in repair after placement, which works from
the worst endpoint and stops on the others when that one cannot be met. So the
first aim was to take the deep logic out of the few loops that synthesis could
not meet, and each change shortens logic rather than leaning on the tools.

Changes by class
----------------

=================  ==================================================================  ============  ===========
Class              Change                                                              Release 1.2   Grade unit
=================  ==================================================================  ============  ===========
Page pins to E0    The width adders move behind E0, so only the skid multiplexer is    -6.6          +115.3
                   left between the pins and head_* and spare_*.
Header verdict     One data-end sum per record with the start in its top bits, a       -47.8         -22.3
                   look-ahead overrun compare, the vertex end computed in the later
                   stage, a registered visible state and a one-hot pick.
Record to later    (as above)                                                          -51.0         +54.8
Pointer loop       The multiples and limits of the current and next section are        -29.3         +22.8
                   registers that move on a promotion. Each lane has its own sum in
                   three pieces, the window shift and turn come straight from the
                   lanes that fit, and a stale beat is reused or dropped without the
                   turn.
Lanes to prefix    Sums cut to 10 bits (exact while earlier indices are in range),     -37.2         +81.5
                   carry-save rows in the partial stage.
Prefix stages      The upper lanes add lane 7, and the carry joins every lane in the   -44.1         +118.1
                   last two rows, all in carry-save form.
Prefix to launch   An 8-bit add per lane for the bus, the range check from two sign    -9.8          +85.0
                   bits, the error flags as logic after the launch register.
E4 to E5           Each component added as 11 and 10 bits, with the low carry          -41.8         +71.2
                   registered and added at launch. E2 registers the exponent bias and
                   summed widths, E3 a one-hot block select for E4.
=================  ==================================================================  ============  ===========

Each unit's figure is from its own run with only that unit changed, so the
rest of the block still missed and synthesis still built some of it for
area. No stage was added and no port changed. The header parser's verdict path
stayed short at placement: one cycle from E0 has to hold the width add (about
150 ps), the products, the compare and the state update, and a later verdict
would delay a cluster's first vertex, which has no cycle to spare.

Merged
------

With all four units merged, synthesis reached the clock and built the sums as
trees again. Through routing at 6 threads, with repair aimed 10 ps past the
clock (run ``grade-int-1``, the patch of commit ``5588b2a``):

========================================  ====================  =========================
Figure                                    Release 1.2 RTL       Grade RTL
========================================  ====================  =========================
Setup, functional, SS / TT / FF (ps)      -0.7 / - / +138.4     +18.4 / +105.8 / +141.1
Hold, functional, SS / TT / FF (ps)       +25.9 / - / +9.1      +30.3 / +19.1 / +11.6
Setup after the clock tree, SS (ps)       -2.5                  +25.6
Clock spread at the registers, SS (ps)    26.9                  28.3
Routed repair                             -                     38 cells
========================================  ====================  =========================

The release 1.2 column is the trial with the pin file and repair aimed at
zero (run ``grade-trial-3``), since with repair aimed 10 ps past the clock the
merged header, index and vertex changes without the pointer loop's ended at
-84.1 ps: the loop's worst end could not be met, and repair stopped on 2,613
others (run ``grade-int-0``).

Function
--------

On the merged RTL the locked testbench (``make grade-bench``) passed every run
but its two listed misses, with ``input_latency_cycles`` at most 10 and
``rob_latency_cycles`` 5, one output beat per cycle and 48 cycles for the
shape-A cluster. The lock-step check (``make grade-lockstep``) found all 18
port traces equal to release 1.2's at every edge of both clocks, and the unit
benches of ``tb/unit/front`` passed all 30 runs. The units' own checks along
the way: the two vertex modules were proved equal to release 1.2's with ABC's
``dprove`` (registers from zero, clock gates as wires), the index decoder ran
beside release 1.2's with every output compared for 68,000 cycles a seed on
four seeds, and deliberate faults in the index, vertex and header changes were
caught by the unit benches or a side-by-side comparison. The pointer loop's
change was checked by the unit benches and the locked testbench only.

What is open: the header's verdict path is the shortest margin left inside the
block at placement, and every gain here rests on synthesis building the sums
as trees, which it does only while it meets the clock.
