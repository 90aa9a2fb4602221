Design review
=============

The architecture plan was reviewed against the requirements before any RTL
was written, and a second set of cases was raised against the plan later.
Each row gives the failing case, how serious it is, what the specification
now does about it and the test or run that covers it. Run names are the
testbench's ``+test=`` values (``tb/README.rst``).

Plan review
-----------

====  ==============================================================  ========  ==================================================================  ======================================
Id    Failing case                                                    Severity  Fix                                                                 Covered by
====  ==============================================================  ========  ==================================================================  ======================================
R1    64-vertex, 126-triangle clusters need 10 cycles of positions    serious   Two engines with their own windows and pointers; the index engine   ``workload`` (shape B),
      and 24 of indices on one pointer, so at most 0.94 beats a                 works on cluster N while the vertex engine takes N+1                ``output_beats_per_cycle``
      cycle.
R2    Pages of eight clusters under a credit of eight drain the       serious   A page holds at most four clusters, half the credit                 ``workload``
      reorder buffer before the next page is requested (about 0.86).
R3    Narrow components put up to 85 vertex ends in one beat, and     serious   Component widths must sum to at least 22 bits; the bound applies    ``limits`` (22 and 21 bits),
      an index backlog can hold the vertex engine, so vertices miss             to vertices of a beat the vertex engine awaits; the vertex engine   input latency check on every vertex
      the 10-cycle input bound.                                                 never waits for the index engine
R4    A legal-looking header (256 vertices of 63 bits) does not fit   serious   Data must end within the segment and before the next cluster's      ``malformed``
      its segment, and the extractor waits for a beat that never                start, or the cluster is published as one error beat
      comes.
R5    A core reset in mid-traffic leaves credits unreturned and the   serious   Requester and culling unit share ``rst_core_n``; both sides         ``reset_core``
      tags out of step with the requester.                                      restart at tag 0 with eight credits
R6    A coarse clock gate closed at reset leaves synchronously reset  serious   Coarse gates are enabled while their domain's reset is active       ``reset_both`` from a random start,
      flops at random values.                                                                                                                       gate-level runs from random starts
R7    ``page_ready`` from a synchronously reset flop lets a transfer  serious   ``page_ready``, ``cluster_valid`` and ``ahb_hreadyout`` are ANDed   ``reset_edges``
      complete at the first edge of a reset and lose the beat.                  with the asynchronous reset port
R8    A reset of one domain alone makes a toggle receiver report a    minor     Receivers reload their last-seen value during and two cycles after  ``reset_core``, ``reset_ahb``
      false event.                                                              either reset indication; events in flight are dropped
R9    After a long output stall a new read queues behind full         serious   Reads are issued only while buffer occupancy plus reads in flight   reorder latency check in ``random``
      buffer contents and misses the 6-cycle bound.                             is below the stages from read to buffer                             runs with output stalls
R10   The outline sized from the synthesized area ignores the scan    serious   The outline is sized from the area after the scan swap              placement check in CI
      swap and starts near 58.7% instead of 56%.
====  ==============================================================  ========  ==================================================================  ======================================

Second review
-------------

====  ==============================================================  ========  ==================================================================  ======================================
Id    Failing case                                                    Severity  Fix                                                                 Covered by
====  ==============================================================  ========  ==================================================================  ======================================
S0    The plan balances all sixteen chains within 5%, but the         minor     None in the design. Balance is held among chains 0 to 14, and       floorplan check (``make check``)
      ``clk_ahb`` domain has 317 flops against 985 in each core                 chain 15 takes every ``clk_ahb`` flop; shift time is set by the
      chain, and a chain may not cross clocks.                                  longest chain, so nothing is lost
S1    An AHB write presented in the first cycle after ``rst_ahb_n``   serious   The address phase is captured while the internal reset is still     ``reset_ahb``
      rises is accepted by the fabric while the block's internal                active; ``ahb_hreadyout`` stays low until it ends and the access
      reset is still active, dropped, and answered OKAY.                        is then carried out. The capture register samples ``IDLE`` during
                                                                                reset and needs no reset of its own
S2    After a reset of one domain alone the core's control values     serious   Control values are sent again when either reset ends (defaults      ``reset_core``, ``reset_ahb``
      and the AHB registers disagree.                                           after an AHB reset); ``page_ready`` stays low after a core reset
                                                                                until they are applied
S3    Pages requested before a core reset can be delivered after it,  serious   The L2 slice must discard every request and response from before    ordering model (``make model``),
      fill the reorder buffer and block tag 0 for ever.                         the reset and confirm it before tag 0 is issued again (integration  ``reset_core``
                                                                                notes)
S4    Index reads win the staging buffer over the write of the beat   serious   The write of the beat that the vertex engine awaits takes priority  ``limits`` (long 16-bit delta
      that the vertex engine awaits, and its vertices reach the                 over index reads                                                    section before an awaited beat)
      banks some 33 cycles after acceptance.
S5    After a core reset, an interrupt toggle could reach the AHB     minor     Fixed in ``ea041bb``. ``gpd_regs_ahb`` holds each new event one     ``reset_core`` and ``protocol`` on the
      side one cycle before the core's reset indication if the                  ``clk_ahb`` edge and drops it if the reset indication arrives in    late-synchronizer build pass at seeds
      indication's first synchronizer stage resolves late, and                  that edge. The reason was the late-synchronizer build, on which     1 to 4 with the RTL of ``ea041bb`` and
      raise a false cause.                                                      ``reset_core`` failed at seeds 1 to 4 and ``protocol`` at seeds 2   the bench of ``2acca12``
                                                                                to 4 with a false cause after a core reset. The wait adds one
                                                                                edge, so a cause's bit is set within six ``clk_ahb`` cycles, and
                                                                                seven when a synchronizer resolves late
S6    Two events of one cause in successive core cycles flip its      serious   The AHB side sends back each toggle as it sampled it, and the       ``protocol`` (bursts of MALFORMED,
      toggle twice between two AHB samples, so the cause is lost                core flips a toggle again only once it has come back. Events in     NO_SLOT, FRAMING and PAGE_OVERFLOW
      (two ``PAGE_OVERFLOW`` events from one page).                             between are merged, which ``IRQ_STATUS`` allows                     at four offsets; every cause raised
                                                                                                                                                    three times without a reset)
====  ==============================================================  ========  ==================================================================  ======================================

Release 1.2 review
------------------

The gate-level plan of the counter snapshot with clear (specification, section
"Release 1.2: counter snapshot with clear") was reviewed before its script was
written, by working the copy edge, a counter at its wrap, each reset in each
handshake step, scan, the new crossing and the chain insertion through it. The
reviewer found the clear logic itself, the crossing, the reset table, the chain
insertion and the cell count sound.

====  ==============================================================  ========  ==================================================================  ======================================
Id    Failing case                                                    Severity  Fix                                                                 Covered by
====  ==============================================================  ========  ==================================================================  ======================================
E1    The copy enable cannot be found from the snapshot registers'    serious   The script traces every input of each snapshot multiplexer up       ``make eco-equiv`` (and its case
      D through buffers alone, since each D is an AO32, and tying               through buffers and inverters, keeps the one net that all 224       with one ECO gate left out), the
      the shared select to a constant leaves D a register output,               share, and reads its polarity with the counter bit and the          copy enable and polarity lines of
      so case analysis alone reads X. A wrong polarity would clear              snapshot bit held at opposite values. It stops unless exactly one   the ECO report, sign-off ``equiv``
      the counters on every edge but the copy edge.                             net and a defined polarity are found                                and ``rtl``
E2    The signed-off database is filled, so no free site is left      minor     The ECO starts from the routed database before fill and lays fill   sign-off ``frozen`` (placement)
      near the counters, and removing fill would fail the frozen                again at its end. The frozen check keeps ports, pins, pin order,    and the goal ``cells_moved`` = 0
      placement check. The new register also changes the clk_ahb                outline and placement, not the clock tree or the netlist
      tree.
E3    The plan's timing figures were low: the AND2 costs about 35 ps  minor     Figures corrected in the specification. The ECO report gives the    ECO report (counters' worst slack
      at SS, not 15, hold is judged at FF (44.4 ps there), and each             counters' worst setup and hold before and after                     before and after), sign-off
      clear buffer drives 32 loads, not 33.                                                                                                         ``slack``
E4    The new clk_ahb to clk_core path is in no crossing entry, so    minor     A qualified crossing from ``u_regs.u_ahb.snapshot_clear`` to the    sign-off ``crossings`` on the ECO
      the crossing check would report it.                                       counters in the ECO's sign-off configuration                        configuration
E5    ``ID`` still reads 0x47504401, so a driver cannot tell a        minor     None in release 1.2. Changing the identifier means editing          open (README)
      release 1.1 block, which ignores ``CLEAR``, from release 1.2.             constant logic that synthesis folded into the read multiplexer.
                                                                                The integration notes state that the chip's netlist fixes the
                                                                                release of every instance
====  ==============================================================  ========  ==================================================================  ======================================

Release 1.3 review
------------------

The grade's section of the specification ("Release 1.3: the 1,200 MHz grade")
and its locked limits were reviewed against the budgets of the shorter period
and release 1.2's measured slacks (rows G1 to G5). Once the trial run had
placed release 1.2's RTL at 833.3 ps, the plan was read again against the
specification and the interface by a reviewer who had seen neither the RTL
nor the trial's paths, with the budgets recomputed, the latency bounds, the
resets and the core to AHB ratio of about 3 to 1 worked through each planned
change (rows G6 to G17). The reviewer confirmed the port budgets, the scaled
hop column, the 30 ps window of the port registers, the SRAM power of
3.375 mW, the shift and AHB budgets, and the interrupt toggles and reset
reloads at the new ratio.

====  ==============================================================  ========  ==================================================================  ======================================
Id    Failing case                                                    Severity  Fix                                                                 Covered by
====  ==============================================================  ========  ==================================================================  ======================================
G1    At 833.3 ps the page pins to E0 hop, which had +28.2 ps and     serious   Budgets net of the clock terms (341 and 246 ps) are in the          ``grade_trial.rst`` (placed and routed
      passes through the header's width adders, reads -76 ps. The               specification. Nothing but wire and buffers stands between the      port hops), sign-off ``slack`` on the
      420 ps start at the reference register's late clock (277.3 ps)            page pins and E0: the width adders move behind it. The port delays  grade, ``make grade-signoff`` bus hops
      and are checked at the port register's early clock (233.4 ps),            stay, since they are the neighbours'.
      so about 341 ps remain, not 385, and hold padding for the 0 ps
      minimum takes part of them.
G2    The released design file gives ``clk_core`` 0.9375 ns, and      serious   The grade has its own design file, derived from release 1.2's by    sign-off ``design``, ``bench`` and
      sign-off takes every bench period from it, so the grade's                 ``eco/design_json.py`` with ``clk_core`` at 0.83333 ns and the      ``power`` on ``honeyeater_gpd_1200``
      bench, gate-level, coverage, mutant and power runs would run              copy's source paths.
      at 937.5 ps and the power check would find the workload's
      clock 12.5% off the SDC's.
G3    The long bus hops are not the risk at 833.3 ps. The hops that   serious   The hop table at 833.3 ps is in the specification, beside the       ``grade_trial.rst`` (every hop at
      fail are inside the units: index lanes to the first prefix                trial's placed figures. Logic moves towards the hops with room,     placement and routed, before any RTL
      stage, fine shift to dequantize, the prefix stages and the                the prefix network is restructured, and a stage in the index path   change), ``make grade-signoff`` bus
      engine pointers. The vertex chain E2 to E5 is short by about              is allowed only if the locked testbench passes.                     hops on the routed grade
      138 ps and the index chain by about 232 ps when release 1.2's
      slacks are scaled.
G4    A beat that waits one cycle in the output buffer already        serious   Neither latency path takes a stage.                                 the testbench's latency checks on the
      reaches the port in the sixth cycle after its bank read, so a                                                                                 grade's RTL and netlists (sign-off
      station on the reorder buffer path would make it seven, over                                                                                  ``bench``, ``gatesim``)
      the bound.
G5    The locked limits bound only the die area, so a die of 265.0 x  minor     The grade's configuration freezes ports, pins, pin order and        sign-off ``frozen`` on the grade,
      132.2 um passes, and the 10 ps hold margin at FF is not                   outline against release 1.2's routed layout, and its LEF is         ``make grade-lef`` and its case, the
      locked.                                                                   compared with release 1.2's byte for byte. The hold margin stays    flow's hold margin
                                                                                the project's own aim.
G6    The +70 ps aim at the page pins is too small. The output        serious   The width adders move behind E0, so that only the skid multiplexer  ``grade_trial.rst`` (routed port
      register to the east pins, a flop and wire, went from +92.1 ps            lies between the page pins and E0 (+115.3 ps at placement after     paths), the grade's run record, sign-
      at placement to +20.4 ps routed in the trial, so a page pin               the change, against -6.6 ps). Every port path is read out after     off ``slack``
      path placed at +70 ps would end below zero. ``page_ready`` and            routing, with hold at FF.
      ``cluster_ready`` had no row, and ``cluster_ready`` into the
      534 port and skid enables ended at +1.9 ps.
G7    Page input and header parser share the two stages ahead of the  serious   The chain is budgeted as one. The parser keeps its cycle count,     ``input_latency_cycles`` of 10 at most
      width resolver, and a cluster whose first data beat follows               and its sums are restructured instead: one data-end sum per record  in every run of ``make grade-bench``
      its record beat has no cycle to spare, so moving the adders               with the start in its top bits, a look-ahead overrun compare, the   and the lock-step check (every port at
      behind E0 only moves their delay onto E0 to the parser.                   vertex end computed in the later stage, a registered visible state  every edge equal to release 1.2's)
                                                                                and a one-hot pick.
G8    The vertex chain cannot close by moving work into the coarse    serious   Logic is shortened rather than moved: each dequantize add is split  the grade's placed and routed hop
      to fine shift hop, which has no room, and even perfect                    at bit 11 with the carry registered and added at launch (E6), E2    slacks (run record), the lock-step
      balancing over E2 to E5 falls 8.5 ps short of three aims of 30            registers the exponent bias and the summed widths, and E3           check
      ps.                                                                       registers a one-hot block select for E4.
G9    The index chain's room is 27.7 ps, not 57.7 ps, so the prefix   minor     The sums are cut to 10 bits and kept in carry-save form through     the grade's placed and routed hop
      restructure must find 189 ps, and the launch hop has no room              the partial and prefix stages, the carry joins in the last two      slacks, the lock-step check,
      for the range check.                                                      rows, the launch stage does an 8-bit add per lane, and the error    ``malformed`` and ``limits``
                                                                                flags become logic after the launch register, in the same cycle as  (``INDEX_RANGE``)
                                                                                before.
G10   The counters' increment and clear are missing from the hop      serious   None needed: synthesis at the shorter period built a faster         ``grade_trial.rst`` (routed counters),
      table. Release 1.2's 41.6 ps would be -62.6 ps at 833.3 ps.               incrementer, and the routed trial kept +29.1 ps on the counters.    sign-off ``slack``
G11   The +30 ps aim is thin for hops that cross clock branches or    minor     Such hops are read after routing rather than at placement. The      ``grade_trial.rst``, the clock tree
      end at an SRAM pin, which can lose 34 ps to the clock alone.              engine pointers to the staging addresses kept +72.2 ps routed in    check's SRAM pin figure, sign-off
                                                                                the trial.                                                          ``slack``
G12   Placement with ideal clocks hides the lead of a gate's clock    minor     Gating checks are judged after the clock tree, where the flow and   the flow's timing after the clock tree
      pin on its clock-gating check (about 135 ps for a coarse                  sign-off time them with the real leads.                             and routed, sign-off ``slack``
      gate).
G13   The testbench checks bounds only, so a retimed change that      minor     A lock-step check runs the locked testbench on release 1.2's RTL    ``make grade-lockstep``, and its case
      delays a publish by one cycle passes it.                                  and on the grade's with the same seeds and compares every port at   with ``irq`` one register late, which
                                                                                every edge of its clock (``checks/lockstep``).                      fails on ``irq`` at the expected edge
G14   At 833.3 ps, 10 ns of reset is 12.0 core cycles, not 10.7, and  minor     The specification states the grade's reset length in core cycles    ``reset_core``, ``reset_ahb`` and
      the core's release delay is 0.83 to 1.67 ns, not 1.9 ns. The              and the corrected release delay.                                    ``reset_both`` at 833.3 ps, on both
      10 ns minimum still holds (worst case 9.17 ns), but a reset of                                                                                builds
      11 core cycles is not 10 ns.
G15   At 833.3 ps against 2.5 ns the simulated clocks are close to 3  minor     The simulator rounds the period to 834 ps, so the phase drifts 2    the reset, protocol and clearing runs,
      to 1, so each run sees few phases, and the core synchronizers             ps an AHB cycle and sweeps a core period every 417 AHB cycles       which sweep the phase, and the late-
      have 104.2 ps less to resolve.                                            (about 1 us), within every run. The kit gives no metastability      synchronizer build
                                                                                data, so no MTBF is stated.
G16   The IR drop is not projected, and SLVT cells and the rate add   minor     Release 1.2's static drop was 0.79% and 1.24% per rail, so 12.5%    sign-off ``ir`` on the grade
      current.                                                                  more current leaves it near 1.4%, under 3%.
G17   A LEF equal byte for byte could conflict with new cells behind  minor     The abstract carries no antenna figures and covers whole layers.    ``make grade-lef`` and its case
      the pins if the LEF carried antenna areas or routed                       With the pins placed from release 1.2's pin shapes
      obstructions.                                                             (``flow/pins.txt``), the grade's LEF equals release 1.2's
                                                                                byte for byte.
====  ==============================================================  ========  ==================================================================  ======================================

Testbench review at 833.3 ps
----------------------------

The grade's sign-off stood open on two snapshot runs of the testbench at
833.3 ps. Reading the bench against the interface specification found the
faults below, all of them the bench's (``tb/README.rst``, "At 833.3 ps").
None of the fixes changes what a check accepts, and each mended check fails
on a committed bad input (``make eco-bench-cases``). The covering runs are
those of run grade-so-5 (``runs/grade_signoff.rst``).

====  ==============================================================  ========  ==================================================================  ======================================
Id    Failing case                                                    Severity  Fix                                                                 Covered by
====  ==============================================================  ========  ==================================================================  ======================================
T1    ``clear_edges`` counts a write's edges at the falling           serious   The count is taken at the rising edge that ``ahb_align`` places,    ``clear_edges`` at both periods and
      ``clk_ahb`` edge, 1.499 core periods after the rising edge at             and the bench fails with ``bench:`` where the edge it counts from   in the late build, case
      833.3 ps, so at phase 1 it lands within 85 ps of a core edge              lies under 40 ps from a core edge. The reset runs' references       ``+demo_fail=edge_clearance``
      and two snapshots that copy at the same edge split one edge               check the same clearance.
      apart.
T2    ``clear_intervals`` spaces snapshots in AHB cycles and drains   minor     More pages, in rounds of 12, until both floors are met. The floors  ``clear_intervals`` seeds 1 to 50 at
      pages in core cycles, so seed 1 at 833.3 ps takes 7 plain                 stay at 30 and 8, and the runs at 937.5 ps keep their 120 pages.    both periods, case
      snapshots where the floor is 8.                                                                                                               ``+demo_fail=snapshot_loop``
T3    The reorder check pairs a beat with the newest read of its      minor     Each read belongs to the cluster that held its slot when it was     ``clear_intervals`` seed 46 at 833.3
      slot, kind and beat, and takes a new cluster's reads for an               made, and a beat takes its own cluster's oldest unpublished read,   ps, seeds 7 and 42 in the late build,
      old one whose last beats wait under a long stall while the                which must be of its kind and number.                               case ``triangle_beats_swapped``
      slot is taken again.
T4    The late-synchronizer build fails ``clear_edges``,              serious   The bench's, not the design's. The late model records its input     ``late/clear_edges``,
      ``clear_reset_ahb`` and ``clear_reset_core`` at every period.             changes and hold-backs. A request held back is expected exactly     ``late/clear_reset_core`` and
      A request held back at the core's synchronizer copies one                 one edge later, the reset runs take A's and B's splits from the     ``late/clear_reset_ahb`` in ``make
      edge late, and a late acknowledge keeps ``SNAPSHOT_BUSY`` high            request crossing, and a B that found ``SNAPSHOT_BUSY`` high is      bench`` (seeds 1 to 4), case
      one AHB cycle longer, so B is ignored, while the bench                    checked as A's handshake and tried again. No snapshot was lost or   ``clear_copy_late`` in the nominal
      predicted both from an on-time reference.                                 doubled and no counter cleared twice, so release 1.2 has no defect  build
                                                                                here.
====  ==============================================================  ========  ==================================================================  ======================================

Faults mended after release 1.3
-------------------------------

Seven faults were found in the delivered releases after the grade was signed
off, D5 and D6 in the mends of D1 and D3, and D7 in that of D5. Each is mended in release 1.1's RTL,
which release 1.2 and the grade build on, or in the checks, and each has a
run or case that fails without the mend and passes with it
(``tb/README.rst``, ``checks/README.rst``).

====  ==============================================================  ========  ==================================================================  ======================================
Id    Failing case                                                    Severity  Fix                                                                 Covered by
====  ==============================================================  ========  ==================================================================  ======================================
D1    Pages of shape B ahead of a page of shape A leave the output    serious   Where waiting would leave the port idle (D5), an index read that    ``workload``, which ends with four
      port idle: in the order B, B, A at a round trip of 64 cycles              loses the staging buffer to a write drops ``page_ready`` for a      pages of shape B ahead of four of
      page 2's first output beat came about 95 cycles after its                 cycle, so the engine gets its deltas and no longer waits for the    shape A, and ``round_trip`` (67 and 78
      first input beat, 31 cycles late. While a segment streams in,             segment's end. A cluster's triangle part counts as complete when    cycles), 1.0000 at both periods
      every write won the staging buffer over an index read, so the             its last indices reach the packer. A shape-A page's first cluster
      index engine started on the deltas after the segment's last               reaches the port 61 cycles after its first beat (95 before), shape
      beat, and the packer signalled completion two cycles after the            B's 50 (63).
      last indices.
D2    ``STATUS`` reads ``CORE_RESET`` 1 with ``CTRL_PENDING`` 0 in    serious   ``CTRL_PENDING`` reads 1 whenever the reset indication is up.       ``reset_status``, 24 resets over the
      the first read after a core reset, since ``ctrl_dirty`` is set                                                                                phases of both clocks, both periods
      one ``clk_ahb`` edge after the reset indication (12 of 24
      resets).
D3    A core reset just ahead of a snapshot's copy edge can leave     serious   The copy enable has no reset term, so the copy at that edge is      ``skew/reset_snapshot`` (a bench build
      the counter registers torn or stale with ``SNAPSHOT_BUSY``                whole whatever the reset does, and the copy is taken once for each  that brings the reset late to
      low. The copy enable of the 224 unreset ``snapshot_counters``             request (D6). The reset crossing's entry in each sign-off           ``snapshot_ack`` and to the AHB side),
      registers carried the core's reset, and in the netlist                    configuration names its endpoints, the registers that reset, and    48 snapshots at both periods
      ``snapshot_ack`` can still rise for one core cycle, which the             each register without reset that a reset's assertion reaches has
      AHB side may see before ``CORE_RESET``. The reset crossing's              an entry of its own. A torn copy needs skew between the bits of
      entry named no endpoints, so the registers without reset                  one enable, which no RTL simulation can show.
      behind it were never judged on their own.
D4    The legal stage of the floorplan check, the only one that       serious   The stage fails its target and leaves no report on a miss, and it   ``check-keepout-case``,
      looks for cells in a macro keep-out, ran behind a leading                 runs on the placed and the final DEF of every release in CI and in  ``check-keepout-case-final``,
      ``-`` and wrote its report whatever the result, so a cell in a            ``make signoff``.                                                   ``eco-legal-case`` and the grade's
      bank's halo failed nothing.
D5    With D1's mend every index read that lost its buffer to a       serious   An index read takes the buffer from the input only for a cluster    ``dense``, three streams of ten pages,
      write dropped ``page_ready``, so a dense cluster, whose deltas            whose output beats cover its input and delta beats (the header      1.0000 each at both periods and no
      take 10 to 12 beats, cost the input about seven beat slots a              parser's mark), while no complete cluster waits, and for a section  input stall on the first;
      segment and the input fell behind the port: 0.8914, 0.9504 and            that is not the last of its segment (D7). Elsewhere it waits for    ``round_trip`` and ``workload``
      0.9163 output beats a cycle on three dense streams, with 278              the segment's end.
      input stalls on the first although ``page_valid`` never fell.
D6    With D3's mend the copy enable lost the reset term that also    serious   A flag without reset, ``snapshot_taken``, marks the copy from the   ``reset_ack_first``, 400 resets 4 to
      kept the snapshot register from reloading during a core reset.            copy edge until the request falls, and the copy enable needs it     12 ns after a ``SNAPSHOT`` write at
      A reset after the copy edge cleared the acknowledge, the                  clear. No reset term enters the enable.                             both periods, no bad trial
      register then loaded the cleared counters at every core edge
      of the reset, and an AHB side that saw the acknowledge first
      took zeros (22 of 400 resets in ``reset_ack_first`` at 937.5
      ps, 31 at 833.3 ps), in a netlist possibly a torn copy.
D7    With D5's mend an index read took the buffer only while the     serious   The notice is up whenever no complete cluster waits, whether or     ``first_cluster``: 61 and 50 cycles,
      reorder buffer read a cluster, so once the port had run dry,              not a cluster is being read, and only clusters whose output repays  the A page behind B pages at 61 with
      and on an idle block, a page's first cluster waited for its               the stolen input slots may use it (the header parser marks them).   runs of 23, 33 and 53 idle edges, at
      segment's end again: 93 and 61 cycles from the first beat to              Dense clusters never take the buffer, so the input keeps ahead of   both periods; ``dense``, ``workload``
      the first output beat for shapes A and B against 61 and 50,               the port. The notice alone, without the mark, gave 0.9563 on        and ``round_trip`` as before
      and 88 to 93 for an A page behind B pages at round trips of               ``dense`` stream c.
      90 to 120, with output gaps of 50, 65 and 85 cycles.
====  ==============================================================  ========  ==================================================================  ======================================
