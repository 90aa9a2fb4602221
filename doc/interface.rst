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
read-only registers are ignored.

The address phase is captured whenever ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high, also while the block's internal AHB reset is still
active after ``rst_ahb_n`` has risen. Such a transfer is held with
``ahb_hreadyout`` low until the internal reset ends, and is then carried
out. The fabric must drive ``IDLE`` while ``rst_ahb_n`` is low, as AHB
requires, so the capture register needs no reset of its own.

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
0x014    ``SNAPSHOT``            WO      0            write bit 0 as 1 to take a counter snapshot
0x020    ``PAGES``               RO      0            beats with ``cluster_end`` taken at the port
0x024    ``CLUSTERS``            RO      0            beats with ``cluster_last`` taken
0x028    ``ERROR_CLUSTERS``      RO      0            beats with ``cluster_error`` taken
0x02C    ``OUTPUT_BEATS``        RO      0            output beats taken
0x030    ``OUTPUT_STALLS``       RO      0            core cycles with ``cluster_valid`` high and ``cluster_ready`` low
0x034    ``INPUT_BEATS``         RO      0            page beats taken
0x038    ``INPUT_STALLS``        RO      0            core cycles with ``page_valid`` high and ``page_ready`` low
=======  ======================  ======  ===========  =====================================================

``STATUS.CORE_RESET`` is 1 while the core is in reset, as seen through a
synchronizer. ``STATUS.CTRL_PENDING`` is 1 from a write of ``CTRL`` until
the core has taken the value, and also while the core is in reset and after
either reset until the core has taken the value sent again. ``STATUS.SNAPSHOT_BUSY`` is 1 from a write of
``SNAPSHOT`` until the counters have been copied.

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

Counters
~~~~~~~~

The counters run in the core domain, wrap at 2^32 and are cleared by a core
reset. Software reads a snapshot. A write of ``SNAPSHOT`` asks the core to
copy all seven counters at one edge, and the AHB side then updates every
counter register in the same cycle and clears ``SNAPSHOT_BUSY``. Every counter
takes its port events two core cycles after the edge they happen at, input and
output alike, so a snapshot holds the totals of one and the same port edge. A snapshot
taken while the core is in reset completes with zeros. The counter
registers return to zero on an AHB reset.

Where requests meet
-------------------

==========================================================  =============================================================
Case                                                        Outcome
==========================================================  =============================================================
Input write and an engine read want one staging buffer      Priority as in the specification's staging buffer rules; the loser waits a cycle (a beat waits in the skid buffer).
Bank read and write of one word in one cycle                Never happens: a slot is read only after its last write is captured, and written again only after its last read is captured and it has been allocated anew.
Slot freed and allocated in one cycle                       The allocation takes a slot that was free at the start of the cycle; a slot freed at an edge can be allocated from the next cycle.
Counter read while a snapshot is in flight                  The read returns the previous snapshot. All counter registers change together in the cycle that ``SNAPSHOT_BUSY`` falls.
``SNAPSHOT`` written while ``SNAPSHOT_BUSY`` is 1           Ignored; the snapshot in flight completes.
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
