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
