Honeyeater-GPD interface
========================

This page gives what can be seen at the block's ports and registers, to the
level a testbench needs. The page format, the output stream and the latency
rules are in the specification (``plan.rst``).

Ports
-----

Every input lands in a flop and every output leaves from one.

=================  ===  =====  =====  ====================================================
Port               Dir  Width  Clock  Meaning
=================  ===  =====  =====  ====================================================
``clk_core``       in   1      -      core clock, 0.9375 ns
``rst_core_n``     in   1      async  core reset, low active, asserted asynchronously
``clk_ahb``        in   1      -      AHB-Lite fabric clock, 2.5 ns
``rst_ahb_n``      in   1      async  AHB reset, low active, asserted asynchronously
``page_valid``     in   1      core   a page beat is offered
``page_ready``     out  1      core   the block takes the beat at this edge
``page_data``      in   256    core   page beat
``page_tag``       in   4      core   request tag, read on the first beat of a page
``page_last``      in   1      core   last beat of the page
``cluster_valid``  out  1      core   an output beat is offered
``cluster_ready``  in   1      core   the culling unit takes the beat at this edge
``cluster_data``   out  256    core   four vertex words or four triangle words
``cluster_tag``    out  4      core   tag of the page the beat belongs to
``cluster_kind``   out  1      core   0 vertices, 1 triangles
``cluster_count``  out  3      core   valid items in the beat minus one
``cluster_last``   out  1      core   last beat of a cluster
``cluster_end``    out  1      core   last beat of a page
``cluster_error``  out  1      core   the cluster is malformed (one beat, no data)
``ahb_hsel``       in   1      ahb    AHB-Lite slave select
``ahb_haddr``      in   12     ahb    byte address
``ahb_htrans``     in   2      ahb    transfer type
``ahb_hwrite``     in   1      ahb    write
``ahb_hsize``      in   3      ahb    transfer size, only 3'b010 is served
``ahb_hwdata``     in   32     ahb    write data
``ahb_hready``     in   1      ahb    bus ready, from the fabric
``ahb_hreadyout``  out  1      ahb    this slave is ready
``ahb_hrdata``     out  32     ahb    read data
``ahb_hresp``      out  1      ahb    0 OKAY, 1 ERROR
``irq``            out  1      ahb    level interrupt, from a ``clk_ahb`` flop
``scan_en``        in   1      shift  scan shift enable, also the clock gates' test enable
``scan_mode``      in   1      shift  test mode, bypasses the reset synchronizers
``scan_in``        in   16     shift  chain inputs
``scan_out``       out  16     shift  chain outputs
=================  ===  =====  =====  ====================================================

In functional mode ``scan_en`` and ``scan_mode`` must be 0.

AHB-Lite slave
--------------

Only word transfers are served. A transfer with ``ahb_hsize`` other than
``3'b010`` or with ``ahb_haddr[1:0]`` not zero gets the two-cycle ERROR
response and has no effect. ``SEQ`` is taken like ``NONSEQ``. Every OKAY
transfer has exactly one wait state, because read data leaves from a flop.
Unmapped addresses read as zero and ignore writes, with OKAY. Writes to
read-only registers are ignored. Out of reset, ``ahb_hreadyout`` is high
except in the wait state of a transfer to the block or the first cycle of its
ERROR response.

The address phase is captured whenever ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high, also while the block's internal AHB reset is still
active after ``rst_ahb_n`` has risen. Such a transfer is held with
``ahb_hreadyout`` low until the internal reset ends, and is then carried
out. The fabric must drive ``IDLE`` while ``rst_ahb_n`` is low, as AHB
requires, so the capture register needs no reset of its own.
The internal reset ends at the second ``clk_ahb`` edge after ``rst_ahb_n``
rises, and ``ahb_hreadyout`` rises at the third at the earliest, so an
``IDLE`` or ``BUSY`` transfer whose data phase falls before that also gets
wait states.

Registers
---------

All registers are 32 bits. Reset values are those after ``rst_ahb_n``.

=======  ======================  ======  ===========  =====================================================
Offset   Name                    Access  Reset        Contents
=======  ======================  ======  ===========  =====================================================
0x000    ``ID``                  RO      0x47504401   block identifier and version
0x004    ``CTRL``                RW      0x00000001   bit 0 ``ENABLE``: the core accepts new pages
0x008    ``STATUS``              RO      see below    bit 0 ``CORE_RESET``, bit 1 ``CTRL_PENDING``, bit 2 ``SNAPSHOT_BUSY``
0x00C    ``IRQ_STATUS``          W1C     0            interrupt causes, one bit each (table below)
0x010    ``IRQ_ENABLE``          RW      0            mask of causes that drive ``irq``
0x014    ``SNAPSHOT``            WO      0            bit 0 ``TAKE``: take a counter snapshot, bit 1 ``CLEAR``: restart the counters at its copy edge
0x020    ``PAGES``               RO      0            beats with ``cluster_end`` taken at the port
0x024    ``CLUSTERS``            RO      0            beats with ``cluster_last`` taken
0x028    ``ERROR_CLUSTERS``      RO      0            beats with ``cluster_error`` taken
0x02C    ``OUTPUT_BEATS``        RO      0            output beats taken
0x030    ``OUTPUT_STALLS``       RO      0            core cycles with ``cluster_valid`` high and ``cluster_ready`` low
0x034    ``INPUT_BEATS``         RO      0            page beats taken
0x038    ``INPUT_STALLS``        RO      0            core cycles with ``page_valid`` high and ``page_ready`` low
=======  ======================  ======  ===========  =====================================================

Bits that the table names no field for read as zero and ignore writes.

``STATUS.CORE_RESET`` is 1 while the core is in reset, as seen through a
synchronizer. ``STATUS.CTRL_PENDING`` is 1 from a write of ``CTRL`` until
the core has taken the value, and also while the core is in reset and after
either reset until the core has taken the value sent again. ``STATUS.SNAPSHOT_BUSY`` is 1 from a write of
``SNAPSHOT`` until the counters have been copied.
Without a reset in between, ``CTRL_PENDING`` falls within 15 ``clk_ahb``
cycles of the last write of ``CTRL`` or of the end of either reset, and
``SNAPSHOT_BUSY`` within 9 of its write, also when synchronizers resolve late.

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. A cause's bit is set within six
``clk_ahb`` cycles of its event (seven when a synchronizer resolves late), and events of one cause that
follow each other closely set it once.

=====  ===================  ==========================================================
Bit    Cause                Set when
=====  ===================  ==========================================================
0      ``MALFORMED``        a cluster header breaks a rule of the page format
1      ``INDEX_RANGE``      a decoded index lies outside the cluster's vertex count
2      ``NO_SLOT``          a cluster header finds no free reorder slot
3      ``DUPLICATE_TAG``    a page starts with a tag that a busy slot holds
4      ``PAGE_OVERFLOW``    a page has more than four clusters
5      ``FRAMING``          ``page_last`` is set on a beat that does not end a segment
=====  ===================  ==========================================================

A protocol error's event follows within 10 core cycles the acceptance of the beat that shows
it: the cluster's record beat for ``NO_SLOT`` and ``PAGE_OVERFLOW`` (the next record beat for
the second cluster of a segment of three or four clusters), the page's first beat for
``DUPLICATE_TAG``, the flagged beat for ``FRAMING``. ``DUPLICATE_TAG`` and ``FRAMING`` follow
after one cycle, ``NO_SLOT`` and ``PAGE_OVERFLOW`` once the header parser has picked the
record. Time that the beat waits in the skid buffer adds to this. A segment's first two beats
wait there until both engines have left the segment two before, and any beat waits while it
loses its staging buffer to an engine's read (specification, Staging buffers).

Counters
~~~~~~~~

The counters run in the core domain, wrap at 2^32 and are cleared by a core
reset. Software reads a snapshot. A write of ``SNAPSHOT`` with ``TAKE`` set asks the core to
copy all seven counters at one core edge, the copy edge, and the AHB side then updates every
counter register in the same cycle and clears ``SNAPSHOT_BUSY``. The core holds that copy
until the request falls, also through a core reset. Every counter
takes its port events two core cycles after the edge they happen at, input and
output alike, so a snapshot holds the totals of one and the same port edge. The core
leaves reset two core edges after ``rst_core_n`` rises, through its reset synchronizer,
so port events at those two edges are not counted. A snapshot
taken while the core is in reset completes with zeros. The counter
registers return to zero on an AHB reset.

From release 1.2, a snapshot can also clear the counters, for interval counts. With
``TAKE`` and ``CLEAR`` both set, the counter registers receive the totals up to the copy
edge exactly as without ``CLEAR``, and at that same edge each counter restarts from the
events that fall at it: a counter whose event is counted at the copy edge holds 1
afterwards, any other holds 0. No event is lost or counted twice, so the sum (modulo
2^32) of the counts that a series of clearing snapshots returns equals what snapshots
without ``CLEAR`` would have returned at the same copy edges. For example, with 100 output
beats counted up to a clearing copy edge and one more counted at it, the register reads
100 and the next snapshot counts from 1.

``CLEAR`` without ``TAKE`` does nothing, and a write while ``SNAPSHOT_BUSY`` is 1 is ignored
with both of its bits. A snapshot without ``CLEAR`` behaves as in release 1.1. ``SNAPSHOT``
reads as zero. Release 1.1 ignores ``CLEAR``.

A clearing snapshot's handshake has four steps, and a reset in each has the outcome
below. Software sees the outcome of a reset in ``STATUS`` and in the counter registers. A
core reset clears the counters in every case.

==================================================  ==========================================================  ==========================================================
Step                                                Core reset                                                  AHB reset
==================================================  ==========================================================  ==========================================================
1. Write taken, ``SNAPSHOT_BUSY`` rises             No copy edge. The AHB side completes the snapshot with      The snapshot is dropped and nothing is cleared. The
   and the request waits for the acknowledge        zeros once ``STATUS.CORE_RESET`` reads 1.                   counters keep counting.
   of the last one to fall
2. Request out, not yet seen by the core            As in step 1.                                               The request falls. The core may still take its copy edge
                                                                                                                and clear the counters, and the totals are then lost,
                                                                                                                or it sees the AHB reset first and clears nothing.
3. Copy edge taken, acknowledge not yet seen        The counters were cleared at the copy edge. The counter     The counters were cleared at the copy edge and the
   by the AHB side                                  registers take either the copied totals or zeros,           totals are lost: the counter registers read zero.
                                                    whichever of the acknowledge and ``STATUS.CORE_RESET``
                                                    the AHB side sees first.
4. Counter registers updated and                    The snapshot is complete and its totals stay in the         The counter registers return to zero.
   ``SNAPSHOT_BUSY`` low, acknowledge still high    registers.
==================================================  ==========================================================  ==========================================================

An AHB access in the first cycle after either reset ends is served as any other. A
clearing snapshot written in the first cycle after ``rst_ahb_n`` rises is carried out
once the internal reset ends, and its request waits until the core has dropped the
acknowledge of a handshake that the reset cut. One written while ``STATUS.CORE_RESET``
still reads 1, as it does for some cycles after ``rst_core_n`` rises, completes with
zeros and clears nothing, since the counters have just been cleared by the reset.

Where requests meet
-------------------

==========================================================  =============================================================
Case                                                        Outcome
==========================================================  =============================================================
Input write and an engine read want one staging buffer      Priority as in the specification's staging buffer rules; the loser waits a cycle (a beat waits in the skid buffer).
Bank read and write of one word in one cycle                Never happens: a slot is read only after its last write is captured, and written again only after its last read is captured and it has been allocated anew.
Slot freed and allocated in one cycle                       The allocation takes a slot that was free at the start of the cycle; a slot freed at an edge can be allocated from the next cycle.
Counter read while a snapshot is in flight                  The read returns the previous snapshot. All counter registers change together in the cycle that ``SNAPSHOT_BUSY`` falls.
``SNAPSHOT`` written while ``SNAPSHOT_BUSY`` is 1           Ignored with both bits; the snapshot in flight completes with its own ``CLEAR``.
Counter event at a clearing snapshot's copy edge            Counted in the new interval only: the copy holds the totals before it, and the counter restarts at 1.
``CTRL`` written while ``CTRL_PENDING`` is 1                The register takes the new value at once; the core gets the latest value after the handshake in flight, with one more handshake.
``IRQ_STATUS`` cleared in the cycle a cause arrives         The new cause wins and the bit stays set.
Core reset in mid-page                                      The page is abandoned. Beats already accepted are dropped, the skid buffer empties and ``page_ready`` is low from the reset's assertion.
Core reset in mid-cluster on the output                     ``cluster_valid`` falls at the reset's assertion; the beat is never completed.
AHB reset in mid-transfer                                   The transfer is abandoned; ``ahb_hreadyout`` is low from the assertion until the internal reset ends.
AHB access in the first cycle after ``rst_ahb_n`` rises     Captured and carried out once the internal reset ends (one wait state or more).
Core reset during a control or snapshot handshake           The AHB side completes it on the reset indication. ``CTRL`` is sent again when the core leaves reset.
AHB reset during a handshake                                The core completes its side on the reset indication and keeps its control values until the defaults arrive after the AHB reset ends.
Interrupt event in flight at either reset                   Dropped.
==========================================================  =============================================================
