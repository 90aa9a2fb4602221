Honeyeater-GPD specification
============================

Honeyeater-GPD is the geometry page decoder of one GPU processing cluster.
The L2 slice on the west edge streams geometry pages into it as 256-bit
beats. The block cuts each page into clusters of quantized vertex positions
and delta-coded triangle indices, expands them, and publishes whole clusters
in request order to the culling unit on the east edge, one 256-bit beat per
cycle. Software sees a few control registers, interrupt causes and counters
over AHB-Lite on the north edge.

The block is one flat ASAP7 level of about 48,000 standard cells and 22 SRAM
macros. Its core clock ``clk_core`` runs at 1.0667 GHz (0.9375 ns), which is
the LPDDR5X rate of 8,533 MT/s divided by eight, so page data arrives without
a rate change. The source of these requirements is the Honeyeater-GPD
statement of work and its architecture plan. The port list and register map
are in the interface specification (``interface.rst``), the bus plan in
``bus_plan.rst`` and the chip-level rules in the integration notes.

Normal operation
----------------

The requester in the culling unit asks the L2 slice for a page and gives it
a 4-bit tag. Tags are issued in increasing order modulo 16. The requester
holds a credit of eight clusters, spends a page's cluster count when it
issues the request, and gets one credit back at every beat with
``cluster_last``. A page holds 1 to 4 clusters, so the next page is requested
while at least four clusters are still to be published.

Pages may come back from the L2 slice in any tag order. The block writes each
segment of a page into one of two staging buffers, reads the segment's
cluster headers as they arrive, and gives each cluster a slot in the reorder
buffer. Two extraction engines then read the staged beats: the vertex engine
takes the bit-packed positions, and the index engine takes the index deltas
of the cluster behind it. Vertices are dequantized and written into sixteen
vertex banks, and indices are decoded, packed into triangles and written
into four triangle banks. Once every write of a cluster has been captured,
the reorder buffer can publish it. It publishes the clusters of the oldest
outstanding tag in the order in which they arrived, then moves to the next
tag.

Page format
-----------

A page is one or more segments and ends with the beat that carries
``page_last``. A segment is at most 64 beats and holds whole clusters of one
page. Bits are numbered from the least significant bit of a beat. Where a
field spans beats, bit ``b`` of a section lies in beat ``b / 256`` of the
section, bit ``b mod 256``.

Segment header
~~~~~~~~~~~~~~

The first beat of every segment is its header.

======  ======================  =====================================================================
Bits    Field                   Meaning
======  ======================  =====================================================================
5:0     ``BEATS_MINUS_ONE``     Beats in the segment, header beat included, minus one (1 to 64 beats)
9:8     ``CLUSTERS_MINUS_ONE``  Clusters in the segment minus one (1 to 4)
255:10  reserved                Ignored (bits 7:6 too)
======  ======================  =====================================================================

Cluster header records
~~~~~~~~~~~~~~~~~~~~~~

The 128-bit header record of cluster ``i`` of the segment lies in beat
``1 + i/2``, bits ``128*(i mod 2) + 127`` down to ``128*(i mod 2)``.

========  ================  ========  ==========================================
Bits      Field             Range     Meaning
========  ================  ========  ==========================================
8:0       ``VERTICES``      1..256    Vertex count
16:9      ``TRIANGLES``     0..128    Triangle count
21:17     ``WIDTH_X``       1..21     Bits of each quantized x
26:22     ``WIDTH_Y``       1..21     Bits of each quantized y
31:27     ``WIDTH_Z``       1..21     Bits of each quantized z
36:32     ``INDEX_WIDTH``   1..16     Bits of each index delta
41:37     ``EXPONENT``      0..20     Quantization exponent
47:42     ``START_BEAT``    rule 3    Beat of the segment at which the cluster's data starts
68:48     ``ORIGIN_X``      any       Cluster origin, x
89:69     ``ORIGIN_Y``      any       Cluster origin, y
110:90    ``ORIGIN_Z``      any       Cluster origin, z
127:111   reserved                    Ignored
========  ================  ========  ==========================================

Cluster data
~~~~~~~~~~~~

A cluster's data starts at bit 0 of beat ``START_BEAT``. Vertex ``v`` takes
``W = WIDTH_X + WIDTH_Y + WIDTH_Z`` bits from bit ``v*W``, with ``x`` in the
lowest ``WIDTH_X`` bits, then ``y``, then ``z``. The ``3*TRIANGLES`` index
deltas follow the last vertex directly, ``INDEX_WIDTH`` bits each, in the
order ``i0, i1, i2`` of triangle 0, then triangle 1 and so on. Bits between
clusters and after the last cluster are ignored.

A quantized component ``q`` becomes ``(ORIGIN + (q << EXPONENT)) mod 2^21``.
A vertex word is ``{1'b0, z, y, x}``, with ``x`` in bits 20:0.

Each delta is a two's-complement number of ``INDEX_WIDTH`` bits. Index ``k``
of the cluster is ``index[k-1] + delta[k]``, with ``index[-1] = 0``, computed
without wrapping. Triangle ``t`` is ``{i0, i1, i2} = {index[3t],
index[3t+1], index[3t+2]}``, and its 32-bit field is ``{8'h00, i2, i1, i0}``.
A triangle word holds two triangles, ``{triangle 2w+1, triangle 2w}``, and
the second is zero when the count is odd.

Malformed clusters
~~~~~~~~~~~~~~~~~~

A cluster is malformed when its header breaks any rule below. Each header
gives its own start, so the other clusters of the segment decode normally.
With ``n`` clusters and ``S`` beats in the segment:

1. a field lies outside its range in the table above;
2. ``W`` is under 22 bits;
3. ``START_BEAT`` lies before the first beat after the records
   (``1 + ceil(n/2)``);
4. the data ends past the segment: ``256*START_BEAT + VERTICES*W +
   3*TRIANGLES*INDEX_WIDTH > 256*S``;
5. the data ends past the next cluster's ``START_BEAT`` (for ``i < n-1``,
   when record ``i+1`` lies within the segment), whether or not cluster
   ``i+1`` is malformed itself;
6. the record lies past the end of the segment (``S < 2 + i/2``).

A cluster whose decoded index lies outside ``0`` to ``VERTICES-1`` is also
published as malformed, and raises its own interrupt cause. Its bank writes
happen, but nothing of them is published.

A malformed cluster is published in its turn as one beat with
``cluster_error`` and ``cluster_last`` set, ``cluster_kind`` and
``cluster_count`` zero and zero data, so that its credit returns.
``cluster_end`` is set on it when it is the last cluster of its page.

Why the widths must sum to 22 bits: a beat then holds at most 12 vertex
ends, so at 6 extraction lanes a forwarded beat never needs more than two
extraction cycles, and its last vertex still meets the input bound.

Largest clusters
~~~~~~~~~~~~~~~~

A 64-beat segment with one cluster has 62 data beats, 15,872 bits. A
cluster fits when ``VERTICES*W + 3*TRIANGLES*INDEX_WIDTH`` is at most that.

=========  ================  ===========  =======================
Vertices   Component bits    Triangles    Largest index width
=========  ================  ===========  =======================
256        14, 14, 14        128          13
256        21, 21, 20        0            (none, 15,872 bits)
251        21, 21, 21        0            (none, 15,813 bits)
128        14, 14, 14        128          27 (16 is the limit)
=========  ================  ===========  =======================

Output stream
-------------

A published cluster is a run of vertex beats (``cluster_kind`` 0) followed
by triangle beats (``cluster_kind`` 1).

* Vertex beat ``j`` holds vertices ``4j`` to ``4j+3``, vertex ``4j+k`` in
  bits ``64k+63`` down to ``64k``. A cluster of ``V`` vertices has
  ``ceil(V/4)`` of them.
* Triangle beat ``j`` holds triangle words ``4j`` to ``4j+3`` (triangles
  ``8j`` to ``8j+7``), word ``4j+k`` in bits ``64k+63`` down to ``64k``. A
  cluster of ``T`` triangles has ``ceil(T/8)`` of them, none when ``T`` is 0.
* ``cluster_count`` is the number of valid items in the beat minus one
  (vertices, or triangles). Items past the count read as zero.
* ``cluster_last`` marks the last beat of a cluster, and ``cluster_end``
  the last beat of a page. ``cluster_tag`` is the page's tag on every beat.

A 128-vertex, 128-triangle cluster is 32 vertex beats and 16 triangle beats,
48 beats in all.

Ordering and flow control
-------------------------

Tags, sequence and slots
~~~~~~~~~~~~~~~~~~~~~~~~

``page_tag`` is taken from the first beat of a page. Every cluster header
gets a reorder slot, with the page's tag, its sequence number within the page
(0 to 3, in arrival order, dropped clusters included) and a flag for the
page's last cluster. The flag is only known at the last beat of a segment,
when ``page_last`` is seen or not, so the header parser reserves the slot of
a segment's last cluster at its header and allocates it at the segment's last
beat, and allocates the other clusters at once. Until then the engines hold
back that cluster's completion (the last index beat and the vertex completion
flag), while its vertex writes go ahead. A page's fourth cluster always ends
the page, so it is allocated at once too.
After a core reset the expected tag is 0. The reorder buffer publishes the
slot that holds the expected tag and sequence number once that slot is
complete. After the page's last cluster it moves to the next tag modulo 16.

A slot is complete when the vertex bank has captured the cluster's last vertex
and its last indices have reached the triangle packer, or at once for a
malformed cluster. The packer's last words reach their banks at the next edge,
before any triangle beat of the cluster can be read, because a cluster's first
read is a vertex beat. The header parser allocates from the slot table's own
busy flags, which change at the allocation edge, so two headers in
consecutive cycles never take one slot. The slot pipeline model
(``model/slot_pipeline.m``) shows that allocating from a copy one cycle old
gives two clusters the same slot. It is freed when the bank has captured its last read
(for a malformed cluster, when its error beat enters the read pipeline), and
may be allocated again from the next cycle.

Protocol errors
~~~~~~~~~~~~~~~

These break the requester's rules. Each raises an interrupt cause, and the
block keeps running. After ``FRAMING`` the page and later clusters decode as
if the flag were absent. After the other three the order of later clusters is
no longer defined, and software is expected to reset the core.

==================  ==================================================================
Cause               What happens
==================  ==================================================================
``NO_SLOT``         A cluster header arrives while every slot is busy. The cluster is dropped: its data is skipped and nothing is published for it.
``DUPLICATE_TAG``   A page starts with a tag that a busy slot, or a segment still in the header parser's table, holds. Every cluster of that page is dropped.
``PAGE_OVERFLOW``   A page has more than four clusters. The fifth and later clusters are dropped.
``FRAMING``         ``page_last`` is set on a beat that is not the last of its segment. The flag is ignored and the page continues.
==================  ==================================================================

With the credit kept, a header never meets a full reorder buffer: at most
eight clusters are outstanding, and a slot is freed before its credit
returns.

Flow control at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Both streams are valid/ready. A beat moves on an edge where valid and ready
are both high. The L2 slice holds ``page_valid`` and the beat until
``page_ready`` takes it.
``page_ready`` is low while the input skid buffer is full,
while the staging buffer for the next segment is still in use (input may not
start segment ``s+2`` until both engines have left segment ``s``; up to two
beats of it, the segment header and the first record beat, may be taken
before ``page_ready`` falls), for one cycle after an index read has lost its
staging buffer where waiting would leave the port idle (see Staging buffers),
while ``CTRL.ENABLE`` is 0 at a page boundary, during a core reset, and after a core reset until the
core holds a control value. While ``CTRL.ENABLE`` is 0 a beat of the current
page is taken only after the one before it has landed, so the rest of the
page still comes in at half rate, and no beat of a new page is taken. ``cluster_valid`` may rise
without ``cluster_ready``, and the beat then holds until it is taken.
``page_ready``, ``cluster_valid`` and ``ahb_hreadyout`` are ANDed after
their flops with their domain's reset port, so no transfer completes at the
first edge of a reset.

Units and pipeline
------------------

================  ===================  ===================================================================================================================================
Unit              Module               Job
================  ===================  ===================================================================================================================================
page input        ``gpd_page_in``      input skid buffer, staging buffer writes and reads, forwarding, window fill for both engines
header parser     ``gpd_header``       segment and record parsing, range checks, slot allocation, per-cluster descriptors with the multiples ``k*W`` and ``j*INDEX_WIDTH``
offset network    ``gpd_extract``      vertex engine (``VERTEX_LANES`` lanes) and index engine (16 lanes), each with its own 512-bit window and bit pointer
dequantize lanes  ``gpd_dequant``      one lane per vertex lane, three components each, rotation onto the vertex bus
index decoder     ``gpd_index_delta``  prefix sum of 16 deltas a cycle with the carry, range check
reorder buffer    ``gpd_rob``          slot table, triangle packer, bank writes, publish sequencer, bank reads, output buffer
registers         ``gpd_regs``         AHB-Lite slave, control, interrupt causes, counters, clock crossings
bus station       ``gpd_bus_station``  a pipeline register on a long bus, placed mid-field
================  ===================  ===================================================================================================================================

The bit-pointer loop
~~~~~~~~~~~~~~~~~~~~

Each engine holds two consecutive beats of its section in a 512-bit window
and a bit pointer into the lower beat. In one cycle it compares the pointer
against the cluster's registered multiples (``k*W`` for ``k`` up to
``VERTEX_LANES``, or ``j*INDEX_WIDTH`` for ``j`` up to 16), takes as many
whole items as fit in the window and remain in the cluster, steps the
pointer, and shifts the window by one beat when the pointer passes 256. This
loop sets the clock, so the multiples come from registers loaded one cluster
ahead, and nothing else in the extractor feeds back. The lanes then take the
items at ``pointer + k*W`` through a registered offset, a coarse shift and a
fine shift.

The vertex engine runs through the clusters of the staged segments in order,
skipping each cluster's deltas by jumping to the next ``START_BEAT``. The
index engine starts at the beat and bit where a cluster's positions end,
which the header parser computes. The vertex engine may run ahead of the
index engine by any number of clusters within the two staged segments, so an
index backlog never holds up the vertex engine.

Staging buffers
~~~~~~~~~~~~~~~

Segment ``s`` is written into staging buffer ``s mod 2``, at the address of
its beat within the segment. Each buffer is single-port, so it takes one
read or one write a cycle, in this order of priority:

1. a read for the vertex engine;
2. the write of the beat that the vertex engine is waiting for, which is
   forwarded from the input register into its window in the same cycle;
3. any other write, unless ``page_ready`` is low with the skid buffer's
   spare entry empty;
4. a read for the index engine, which wins over the write of rule 3 only in
   that case.

A beat that loses waits in the skid buffer. The second rule keeps index
reads from holding back a beat that the vertex engine needs, which would
break the input bound when a long delta section is read. The third keeps an
index read from stalling a beat that nobody waits for, which would leave the
next, awaited beat behind it in the skid buffer.

An index read that loses to a write waits, as a rule, until the segment has
streamed in and the input writes the other buffer, which costs the input
nothing. The index engine catches what it can of a delta section from the
input register (its queue holds three beats) and reads the rest later. For a
dense cluster, whose deltas take 10 to 12 beats at one beat a cycle, that is
about seven reads a segment, more than the input can give up and still keep
ahead of the port (38 input beats against 40 output beats for 96 vertices of
63 bits, for example).

Waiting can leave the port idle where no complete cluster waits in the
reorder buffer, whether or not it reads one, and the index engine reads a
section that is not the last of its segment, so that a whole cluster still
has to stream in before the read gets the buffer. The first cluster of a page
on an idle block, or behind pages of small clusters (shape A behind shape B),
is such a case. There an index read that loses to a write drops
``page_ready`` for the next cycle. No beat can land behind the head then, so
the fourth rule serves the read in that cycle, or, when the vertex engine
waits for the head beat, in the cycle after, once the head has been written.
Each such read costs the input one beat slot and never delays a beat that the
vertex engine waits for. The reorder buffer's notice is registered in the
reorder buffer and again in the page input, so it acts two cycles late.

Only a cluster whose output repays those slots may take them. The header
parser marks a cluster when its output beats (a vertex beat for every four
vertices and a triangle beat for every eight triangles) are at least its
input beats, from the beat where its positions start to the last beat of its
deltas, plus its delta beats again. Shapes A and B qualify (48 output beats
against 30 + 9, and 32 against 17 + 7). Dense clusters do not: 64 vertices of
63 bits with 128 triangles at index width 7 give 32 output beats against
27 + 12. Were their reads to take the buffer, a block that had once run dry
would settle with about eleven stolen slots a segment of two such clusters,
more than the eight that the input has over the port, and the port would idle
a few cycles before every segment from then on. Waiting lets the input run ahead,
and after the first cluster a complete cluster is always there.

The loss is judged without the vertex engine's terms, to keep its fetch logic
out of ``page_ready``'s input. ``page_ready`` falls after every cycle in which
the notice is up and an index read of a marked cluster, for a section that is
not the last of its segment, asks for the buffer of a valid head beat while
``page_ready`` is high or the spare is full, so such a read that loses to a
vertex read drops it as well.

Vertex and index buses
~~~~~~~~~~~~~~~~~~~~~~

The vertex bus has eight 64-bit slots. Slot ``s`` always carries the vertex
whose index is ``s`` modulo 8, so the lane outputs are rotated once before
the bus and each bank takes one fixed slot. Vertex ``v`` of reorder slot
``c`` lives in vertex bank ``v mod 16`` at address ``16c + v/16``. Banks
``b`` and ``b+8`` share bus slot ``b``.

The index bus carries up to sixteen decoded 8-bit indices a cycle with their
count. The triangle packer at the bank side groups them three to a triangle
and two triangles to a word. With five indices held over and sixteen new
ones at the end of a cluster, four words complete in one cycle, each into
its own bank. Triangle word ``w`` of slot ``c`` lives in
triangle bank ``w mod 4`` at address ``16c + w/4``.

A vertex beat reads four vertex banks in one cycle (output item ``k`` of
beat ``j`` comes from bank ``4*(j mod 4) + k`` at address ``16c + j/4``). A
triangle beat reads all four triangle banks in one cycle, at address
``16c + j``. Every read of a beat reads all its banks, whether or not each
item is valid.

Latency bounds
~~~~~~~~~~~~~~

==========================  =============================================  =========
Edge after acceptance       Stage                                          Cycle
==========================  =============================================  =========
E0                          input register captures the beat               0
E1                          write and forward into the vertex window       1
E2                          bit-pointer step, offset registers             2
E3                          coarse shift                                   3
E4                          fine shift and component split                 4
E5                          dequantize                                     5
E6                          rotate and launch onto the vertex bus          6
E7                          mid-field station                              7
E8                          bank-side register                             8
E9                          bank captures the write                        9
==========================  =============================================  =========

A forwarded beat completes at most two extraction cycles of vertices, so
its last vertex is written at E10, within the bound of 10 cycles with none
to spare. A vertex taken at pointer step ``E`` is written at ``E + 7``.

==========================  =============================================  =========
Edge after the read         Stage                                          Cycle
==========================  =============================================  =========
R0                          bank captures the read                         0
R1                          bank-side capture of the read data             1
R2                          bank select                                    2
R3                          spine station                                  3
R4                          output buffer or its bypass                    4
R5                          output register, beat valid at the port        5
==========================  =============================================  =========

A beat that waits one cycle in the output buffer reaches the port at R6,
still within the bound of 6. A read is issued only while the output
buffer's occupancy plus the reads in flight is below the number of stages
from read to buffer, so after a stall reads restart just as the buffer
drains.

How the testbench measures them, from the ports and the memory models:

* **Input latency.** For each vertex ``v`` that the vertex engine writes, let
  ``A`` be the edge at which the beat holding its last bit was accepted and
  ``W`` the edge at which its bank captured it. Let ``P`` be the capture
  edge of the vertex written before it by the vertex engine (none after a
  core reset). The latency is ``W - max(A, P - 7)`` and must be at most 10.
  When the engine was waiting for the beat, ``P - 7`` lies at or before
  ``A``, and this is ``W - A``. When the engine was behind, it is the
  engine's own time for the vertex.
* **Reorder latency.** For each published beat that reads banks, let ``R``
  be the edge at which its banks captured the read and ``V`` the edge after
  which the beat is first valid at the port. If ``cluster_ready`` was high
  at every edge from ``R`` to ``V``, ``V - R`` must be at most 6.

The input bound also limits the vertex engine once it is behind the input.
Its next vertex is then written at most ``10 - 7 = 3`` edges after the one
before it, which is all the time a section turn, a late fetch of a
cluster's last beat or a late move to the next staging buffer may take. No
tighter bound is specified: the output needs 48 cycles for a shape-A cluster
against 22 vertex steps, so turns of up to three edges cost no output beat.
The testbench prints the longest such wait as ``vertex_gap_cycles``, which
is 3 on the frozen RTL (``random`` seed 1, ``limits`` and the reset runs of
``make bench`` on commit ``1c7044b``). A step itself never takes more than
``VERTEX_LANES`` vertices, nor more than fit whole in the two beats of the
window from the pointer, nor more than the cluster has left, and at its peak
it takes ``VERTEX_LANES``.

Throughput
~~~~~~~~~~

The block sustains one output beat a cycle with ``cluster_ready`` high. A
cluster of 128 vertices with 14-bit components has 5,376 bits of positions
(21 beats); its 384 indices take 24 cycles in the index engine, alongside
the next cluster's positions. Header and section turns cost no output
bubbles, because the header parser works one cluster ahead and the publish
sequencer finds the next slot while the current one is still being read.

A new page's first cluster has no such overlap. With four-cluster pages and a
credit of eight, a page is requested when four credits come back, and its
first beat arrives a round trip later, while the four clusters ahead of it
still fill the port. Behind four shape-B clusters (128 beats) and a round
trip of 64 cycles, its first cluster must therefore reach the port within
about 64 cycles of the page's first beat. The index engine sets that time. For shape A in two segments of two, counted in
edges from the page's first beat:

=======  ==========================================================
Edge     Step
=======  ==========================================================
23       first delta beat of cluster 0 accepted
24       written, and caught by the index engine
25-48    24 index steps of 16 deltas
52       last indices leave the index decoder
53       index station, slot complete
54       the publish sequencer takes the slot
55-60    R0 to R5, first vertex beat valid at the port
=======  ==========================================================

The beat is taken at edge 61. Shape B's first cluster ends its positions in
beat 12, and its beat is taken at edge 50. Both hold whatever the port did
before, on an idle block too, so a round trip longer than the budget of the
integration notes leaves output bubbles of its excess alone.

The workload run measures ``output_beats_per_cycle`` over pages of four
clusters of two shapes, offered as fast as the credit allows through an L2
model with a fixed round trip of 64 cycles:

=======  ========  =========  ==============  ==============  ============
Shape    Vertices  Triangles  Component bits  Index width     Output beats
=======  ========  =========  ==============  ==============  ============
A        128       128        14, 14, 14      6               48
B        64        126        14, 14, 14      4               32
=======  ========  =========  ==============  ==============  ============

The figure counts beats over cycles from the first beat of the second
cluster to the last beat of the last cluster, and its limit is 1.0.

A shape-A cluster must decode in about 48 cycles. The figure for this is
``shape_a_cycles``: after the mixed pages, the workload run offers eight
pages of four shape-A clusters (two segments of two), and the figure is the
largest number of cycles between the ``cluster_last`` beats of two successive
clusters, from the second and third clusters on. Its limit is 48 cycles, the
cluster's 48 output beats at one beat a cycle. The engines need less: the
vertex engine takes six 42-bit vertices in every step (22 steps), and the
index engine takes 24 cycles, so the output port sets the figure. The frozen
RTL gives 48 on every gap of the stream.

Memories
--------

==================  ======================  =====  ================  ====================================
Memory              Macro                   Count  Size (um)         Use
==================  ======================  =====  ================  ====================================
vertex bank         ``fakeregfile_128x64``  16     8.36 x 33.6       8 slots x 256 vertices
triangle bank       ``fakeregfile_128x64``  4      8.36 x 33.6       8 slots x 128 triangles
staging buffer      ``fakeram7_64x256``     2      33.25 x 46.8      current and next segment
==================  ======================  =====  ================  ====================================

The kit ships no usable model of these macros, so the project writes its
own. Read data appears after the clock edge, and a read of a word that is
written in the same cycle returns unknown data. Every macro sits behind
``gpd_sram_2p_128x64`` or ``gpd_sram_1p_64x256``, whose port clocks are
gated by their accesses. Their Liberty is typical only, so timing takes a
10% derate on them.

Clocks, resets and modes
------------------------

========  =========  ===========================================
Clock     Period     Source
========  =========  ===========================================
clk_core  0.9375 ns  LPDDR5X rate of 8,533 MT/s divided by eight
clk_ahb   2.5 ns     fabric clock, asynchronous to clk_core
shift     10 ns      both clock ports, driven by the tester
========  =========  ===========================================

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at
10 ns, ``scan_en`` and ``scan_mode`` are 1, and every chain stays inside one
clock domain, so shift has no crossing. Setup uncertainty is 28 ps and hold
uncertainty 10 ps in both modes, with 5% on-chip variation.

Port delays are counted from the mean clock arrival of each clock's
registers, so every register on a port path must be clocked within 30 ps of
that mean, at every corner and in both modes. The limit is the smaller of
30 ps and 5% of the core period (46.9 ps).

Each reset port is asserted asynchronously and released through a
``gpd_reset_sync`` of two stages in its own domain. ``scan_mode`` bypasses
the synchronizer. All other flops reset synchronously or not at all, because
ASAP7 has no scan flop with an asynchronous reset. Every coarse clock gate is
enabled while its domain's reset is active, so synchronously reset flops see
edges during reset whatever state they started in.

A core reset alone empties the skid buffer, the staging buffers, both
engines and the reorder buffer, holds ``page_ready`` and ``cluster_valid``
low, sets the expected tag to 0 and clears the core counters. The AHB side
keeps answering and ``STATUS.CORE_RESET`` reads 1. When the core leaves
reset, the AHB side sends it the current control values again, and
``page_ready`` stays low until they have been applied.

An AHB reset alone returns the registers to their defaults and never stops
decoding. When it ends, the AHB side sends the default control values to
the core, so that the core and the registers agree again. While the AHB side
is in reset, a core leaving reset applies the defaults by itself.

Interrupt events that are in flight across the crossing when either reset
is asserted are dropped. A reset never raises an event by itself.

The requester and the culling unit's input are in the ``rst_core_n``
domain. The L2 slice must discard every request and response from before a
core reset, offer no beat of them once ``rst_core_n`` is released, and
confirm this before the requester issues tag 0 again. Both sides then start
at tag 0 with eight credits. The ordering model (``model/ordering.m``) shows
that the weaker rule of restarting at a page boundary fails: an old page can
meet the new tag 0 in the reorder buffer, be published as the new tag 0, or
hold a slot for ever. It also shows that the L2 slice learning of the reset
late fails the same way, which is why no old beat may follow the release.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset port must stay low for at least 10 ns with both clocks running
(4 ``clk_ahb`` cycles, 10.7 ``clk_core`` cycles). A synchronously reset flop
needs one edge of its clock while the internal reset is active, with its
clock gate open, which two edges cover. The other domain must also see the
reset through a two-stage synchronizer and one register behind it, so that
a handshake in flight completes on the reset indication. For the core reset
seen by the AHB side this takes three ``clk_ahb`` edges (7.5 ns), of which
the core's own release delay covers 1.9 ns. Rounding up leaves margin for
the phase between the clocks.

Clock crossings
~~~~~~~~~~~~~~~

* Control values go from ``clk_ahb`` to ``clk_core`` through a request and
  acknowledge handshake, with the data held stable while the request is
  out. The core takes a new ``CTRL.ENABLE`` at once, and ``page_ready``
  follows it two core edges later. A 0 lets the current page finish at half
  rate and takes no beat of a new page.
* Counters go the other way as a snapshot through the same kind of
  handshake. The core takes one copy for each request and holds it until
  the request falls, also through a core reset that clears the acknowledge
  in between, because the AHB side copies it as the acknowledge's data.
* Interrupt events cross as toggles through ``gpd_sync``, one toggle for
  each cause. The AHB side sends back each toggle as it sampled it, through
  another ``gpd_sync``, and the core flips a toggle again only once it has
  come back, about four ``clk_ahb`` cycles later. Two flips can then never
  fall between two samples and cancel. Events of one cause in the meantime
  are merged into the next flip, which loses nothing, since ``IRQ_STATUS``
  records only that a cause occurred.
* A toggle that a core reset clears can leave its synchronizer one
  ``clk_ahb`` edge ahead of the reset indication, when the indication's
  first stage resolves late. A new event therefore waits one edge before it
  sets its ``IRQ_STATUS`` bit, and the indication cancels it there. This
  wait makes a cause's bit set five or six ``clk_ahb`` edges after its event,
  and seven when a synchronizer resolves late.
* Each side sees the other's reset through a ``gpd_sync``. A handshake whose
  other side is in reset completes on the reset indication. While either
  reset indication is active, and for two cycles after it ends, a toggle
  receiver reloads its last-seen value from the synchronizer output, so a
  reset never reports a false event.

Scan and clock gating
---------------------

There are sixteen chains: 0 to 14 on ``clk_core`` and 15 on ``clk_ahb``.
Chains 0 to 14 are balanced within 5%. Chain 15 holds every ``clk_ahb``
flop, which is only about a third of a core chain (317 against 985 at the
first placement), and it cannot take core flops because no chain crosses
clocks. Shift time is set by the longest chain, so the short one costs
nothing. Flops are swapped for ``SDFH`` cells after the floorplan and
stitched by placement after the first global placement. The reset
synchronizers are off the chains, and no chain ends on a synchronizer's
first stage. No chain ends on a bus register either, because the last flop
also drives its chain's scan output on the north edge, and from a register
in the spine that wire would join the bus and cross the bank row in a pin
channel. ``scan_en`` drives every clock gate's test enable through a
buffer tree. Each unit has a coarse ``gpd_clock_gate`` on its idle
condition, registers with enables get gates from synthesis, and the SRAM
port clocks are gated by their accesses.

Clock tree
----------

``clk_core`` enters on M5 at the middle of the north edge (x 130.8 um) and
``clk_ahb`` beside it at x 107.5 um, above ``gpd_regs``. The root buffer of
each tree sits at its pin. From there the core tree reaches five parts of
the floorplan, which we call its branches: west (x below 38 um, the staging
buffers), centre (38 to 115 um, the header, extraction and dequantize
logic), and east of 115 um the north bank row (y above 98 um), the south
bank row (y below 36 um) and the spine between them. The AHB tree is a
branch of its own of 319 registers.

The core clock is gated twice. Each unit's coarse gate sits near the
middle of its registers. Registers far from their gate on the side of the
clock port would take the clock past themselves out to the gate and back,
so a group of them gets a copy of the gate of its own before the tree is
built (more than 50 um away, at least 20 on one side). Behind the coarse
gate synthesis puts one gate per register enable, about six registers each
(2,282 gates in all). The largest coarse branch, extraction, reaches 1,009
sinks spread over 107 x 114 um, so it needs three buffer levels after its
gate. That branch sets the depth of the whole tree, and every other branch
is padded to the same delay. The tree builder balances the gated branches
against the free ones, so we leave the levels to it and give it only the
cells and the wire rules. Each SRAM clock pin sits behind its own gate on
the register tree, like any other gated register, and so it arrives with
the flops around it.

========================  ===========================================================
Part                      Choice
========================  ===========================================================
Buffers                   ``BUFx4`` to ``BUFx24``, SLVT only
Trunk                     a first branch with three loads or fewer removed where that is
                          earlier, else moved to the centre of its loads; each cell from
                          the pin to the first branch sized for the least mean arrival
Clock gates               SLVT while the tree is built; the builder sizes them by load
Layers                    M4 to M7
Sink clusters             at most 20 um across
Wire rules                default rule on every clock net
Trim after routing        flavour swaps of fine clock gates and leaf buffers, to 25 ps,
                          mean insertion at most 247 ps
========================  ===========================================================

SLVT clock buffers are about 16% faster than LVT at SS. From the Liberty at
20 ps input slew and 23 fF, ``BUFx16f`` takes 25.3 ps against 30.0 ps and
``BUFx12`` 31.4 ps against 37.2 ps. The tree has about 430 buffers, which
add under one point to the SLVT share of the cells. The upper nets carry the
longest runs, up to about 100 um from the pin to the west branch. On M5 (19.3 ohm/um and
0.17 fF/um) such a run has 1.9 kohm and 17 fF, so its own delay is about
0.5RC = 16 ps. Double width would halve the resistance and take 8 ps off,
but it takes two tracks on every layer that it crosses. With the bus
stations fenced in the spine, the upper nets run through its most crowded
rows, and the wide rule cost 19 to 35 ps of setup at SS for 1 ps of
insertion (runs ``int-1`` and ``x1`` of ``runs/integration.rst``), so every
clock net keeps the default rule. The stations' bands are long and a few
rows high. Sink clusters of at most 20 um give each stretch of a band a leaf
of its own, and took insertion from 254.5 to 235.5 ps against the builder's
own clusters.

Insertion at SS follows from the deepest path, which has eight cells from
the pin to the register, two of them clock gates. The builder puts a
``BUFx24`` at the root of each gate's net, so the buffers after a coarse
gate include one that drives the rest of its branch.

==========================================  =========
Stage                                       SS delay
==========================================  =========
port driver and wire into the root          11 ps
root buffer                                 27 ps
two trunk buffers, about 30 ps each         63 ps
coarse clock gate                           22 ps
three buffers after it, about 30 ps each    93 ps
fine clock gate                             20 ps
total                                       236 ps
==========================================  =========

Every sink passes the root, which sits at the pin, and the first branch
below it, so those two cells delay the whole tree alike and cost no skew.
The builder sometimes adds a top level whose first branch feeds only two or
three buffers. The tree stage then moves those loads to the root's net and
removes the branch if the mean arrival comes forward, which took 6 ps off
on release 1.2's layout of run ``d7-12b`` (``runs/first_cluster.rst``).
Otherwise it moves the first branch to the centre of its loads, where the
builder had once left it 32 um off. It then sizes the trunk cells for the
least mean arrival at the registers. A ``BUFx6f`` root and a
``BUFx16f`` first branch came 9.4 to 9.8 ps earlier than two ``BUFx24`` on
three routed layouts, because the port's ``BUFx2`` drives the smaller input
faster (``runs/dense_mend.rst``).

Skew comes from the padding between the branches. The builder's own
estimate is 19 ps, and routing has added 4 to 8 ps to its estimates on
earlier builds of this block, so we expected 23 to 27 ps on the routed
block. With the stations fenced, the routed spread at SS is 35.1 ps. The
check holds skew to 30 ps, the bound that the specification sets for the
port registers around their mean arrival. Sign-off's 5% derate acts on the
part of a path's clock that launch and capture do not share. The first
branch point is the root's output at about 40 ps, so a path between two
branches pays 10% of about 190 ps, or 19 ps, against 22 ps with a tree of
275 ps.

The builder balances the clock inputs of the gates, not the gates
themselves. It sizes the gates by their loads and picks their flavours, so
the tree stage bars the LVT and RVT gates while it builds, and all but eight
or nine of the 2,321 to 2,361 gates leave it SLVT (runs ``trunk-11``, ``trunk-12``
and ``trunk-gr`` of ``runs/clock_trunk.rst``). On the routed block an LVT ``ICGx2`` with six loads takes
10 to 15 ps at SS where an SLVT ``ICGx4`` takes about 8 ps, so the gates'
sizes and loads still decide which groups of six registers end up at the two
ends.
A stage after detailed routing (``flow/clock_skew.tcl``) trims that. It
times the extracted block at SS, walks from the latest and the earliest
register up the tree, and gives the first gate or buffer on the way, with
at most 300 registers behind it, its next faster or slower flavour. A swap
stays only if the spread shrank, no SRAM clock pin moved past its aim and the
mean insertion stays under 247 ps. Where both ends are stuck, branches of up
to 1,000 registers are tried as well. The flavours share one layout and one
set of pins, so no cell moves and no wire changes. The stage aims at 25 ps
for the registers and 7 ps for the SRAM clock pins. It times SS alone, and
the check also measures FF, where the same tree read up to 3 ps more spread
and up to 7 ps more SRAM offset on release 1.1's layouts.

The clock tree check (``make signoff-clock-tree``) measures each branch on
the routed database with extracted parasitics, at SS and at FF, and fails
on any of these limits:

====================================================  ==========
Figure                                                Limit
====================================================  ==========
mean insertion of the core registers, SS              250 ps
skew of the registers of each clock                   30 ps
SRAM clock pin from the mean of its branch's flops    15 ps
clock slew at a register pin                          60 ps
====================================================  ==========

With every gate SLVT after the tree, the trim can no longer make a late gate
faster, so it narrows the spread by slowing the early end, which raises the
mean insertion and can cost setup. On the layouts of runs ``d7-11c``,
``d7-12c`` and ``d7-grc`` it took the spread at SS from 40.3, 38.0 and
36.3 ps to 27.9, 26.0 and 25.0 ps with 1,646, 225 and 612 swaps, and the mean
insertion to 227.7, 241.7 and 228.3 ps (``runs/first_cluster.rst``). On
``d7-11c`` the spread at FF is 30.8 ps, which the check fails. Release 1.0, without the
trim, spread over 35.1 ps at SS and missed the check (``runs/clock_skew.rst``).

Floorplan
---------

The die is a rectangle of about 2:1. The first outline was 250 x 125 um.
At RTL freeze it is 261.7 x 133.94 um, with a core of 257.364 x 129.6 um
(1.99:1) and a 2.16 um margin, from the measured cell area at 56%
utilization (standard cells, taps and macros over the core). Utilization is
measured after the scan swap, since ``SDFHx1`` is 0.073 um2 larger than
``DFFHQNx1``, and reads 55.3% there on the frozen RTL. Data flows west to
east.

* West, x 0 to 38 um: the staging buffers flush with the north-west and
  south-west corners, mirrored so that their pins face east, with the page
  ports on the west edge between them.
* Centre, x 38 to 115 um: window, header parser, offset network, lanes,
  dequantize and index decoder.
* East, x 115 to 245 um: two rows of ten register files flush with the north
  and south core edges, in face-to-face pairs with an 8 um pin channel.
  Vertex banks ``b`` and ``b+8`` share a pair, because they share bus slot
  ``b``. The pairs of banks ``k`` and ``k+4`` face each other across the
  spine, because they feed output item ``k``. The two triangle pairs are the
  easternmost.
* Spine, the band between the rows: bus stations, the triangle packer, the
  reorder control, bank select and, at its east end, the output buffer beside
  the cluster ports.
* North edge: AHB-Lite, ``irq``, scan, clocks and resets, with ``gpd_regs``
  under them.

Pins on the west and east edges are on M4 and on the north edge on M5. Long
east-west buses are repeated on M6 with M7 for crossings. Signals route on
M1 to M7, and M8 and M9 carry power.

Power
-----

Rails are M1 and M2 followpins. M5 and M6 straps at 5.4 um tie the rows,
and M7 straps at 12.5 um take them up to a mesh of M8 and M9 pairs at 6.4 um,
whose M9 straps are the block's power pins. M6 and M8 both run east-west, so
without the M7 straps the mesh would meet the rows only where an M6 strap
happens to lie under an M8 strap. Each SRAM has its own straps over it (M5
at 1.08 um, M6 at 2.16 um and two M7 pairs), because its supply pins are
0.1 um M4 bars that each M5 strap reaches with a single cut.

Static IR drop is at most 3% per rail, with each SRAM taken at 3 mW beside
what its Liberty gives. Sign-off feeds each rail at the GPU's bumps, on a
50 um grid of each rail centred on the block, with VSS half a pitch east of
VDD. Each bump is a 16 um pad that lands on the M9 straps of its rail under
it. A chip whose bump map sits otherwise must run the drop again.

Size
----

The plan started from an estimate of 49,500 cells at eight vertex lanes.
With ``VERTEX_LANES`` = 6 the RTL synthesizes to 50,773 cells in the flat
netlist of run release-1.0 (commit ``34749c0``), of which 14,917 are
registers. The table counts each unit in a second synthesis of the same RTL
that keeps the units apart (``build/flow/synth/units/units.rpt``, written by
``make synth``). Logic is not shared across unit boundaries there, so its
total is 52,741, about 4% over the flat count.

=========================================  ======================  ===========================
Unit                                       Estimate, 8 lanes       Measured, 6 lanes (units)
=========================================  ======================  ===========================
page input and staging control             3,000                   2,421
header parser                              2,500                   4,391
offset network, two windows and lanes      23,500                  24,873
dequantize lanes                           5,000                   4,136
index decoder                              3,500 (with packer)     2,497
reorder buffer, packer and output buffer   8,000                   9,930
registers and crossings                    2,000                   3,004
bus stations                               2,000                   1,456
top level                                  0                       33
total                                      49,500                  52,741 (flat: 50,773)
=========================================  ======================  ===========================

The planned size is now about 51,000 cells after synthesis. The estimate
missed in three places. The header parser holds an eight-entry cluster table
that the estimate left out. The offset network is larger than estimated even
at six lanes, and dropping two lanes saved only 3,900 cells in all (run
synth-lanes, ``runs/synth_lanes.rst``). Synthesis also keeps constant and
equal registers until the outline is frozen, so that the placed size follows
the RTL that sign-off compares.
Layout adds buffers, hold cells and the clock tree on top (63,288 cells
placed in run release-1.0).

RTL freeze
----------

The RTL is frozen at commit ``f47c543``. The changes that led up to it came
from failing tests and sign-off reports (the counter snapshot and
``CTRL.ENABLE`` faults, the output side-band bits that the four-state check
found unknown after reset, and the interrupt events lost in pairs). A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and is recorded with it.

===========  ==========================================================  =============================================
Change       What and why                                                Reason
===========  ==========================================================  =============================================
S5 fix       ``gpd_regs_ahb`` holds each new interrupt event one         the ``reset_core`` run on the bench build whose
             ``clk_ahb`` edge and drops it if the core reset indication  synchronizers may resolve one edge late failed
             arrives in that edge                                        at seeds 1 to 4 (``IRQ_STATUS 0x23 after a
                                                                         reset alone``), and ``protocol`` at seeds 2
                                                                         to 4 (review row S5)
===========  ==========================================================  =============================================


Release 1.2: counter snapshot with clear
----------------------------------------

Release 1.2 lets a snapshot restart the seven counters at its copy edge, so that
profiling software reads interval counts (``SNAPSHOT.CLEAR``, interface
specification, Counters). The RTL, model and testbench change by the patch
``eco/snapshot_clear.patch``, which make applies to a copy of release 1.1's
sources. Release 1.2 is laid out from that RTL by the released flow, with every
pin placed from the released block's pin file, so that its pins and LEF are
release 1.1's. Up to commit ``97ebf02`` it was a functional ECO on release 1.1's
routed database by ``flow/eco_snapshot_clear.tcl``, which added one scan flop
and 242 gates and buffers (``runs/eco_snapshot_clear.rst``). The mends of review
rows D1 to D3 change the datapath and the register block, which no ECO on a
routed database can carry, so make no longer runs that script.

In the RTL, the AHB side gains one register, ``snapshot_clear``. It loads
``ahb_hwdata[1]`` at the edge where a snapshot starts (a write of ``SNAPSHOT``
with bit 0 set while ``SNAPSHOT_BUSY`` is 0) and holds it until the next start.
It has no reset, so that an AHB reset during a request cannot change it while
the core may still sample it. The core samples it only at the copy edge, when
the request has been stable for two synchronizer edges, which makes it a
qualified crossing of the same kind as ``ctrl_value``. At the copy edge, with
the flag set, each counter loads its own event of that edge instead of its sum.

Release 1.3: the 1,200 MHz grade
--------------------------------

GPUs whose LPDDR5X runs at 9,600 MT/s need the block at 1,200 MHz (833.3 ps),
so that page data still arrives without a rate change. The grade is the same
block as release 1.2, snapshot clear included, implemented again from its RTL
for the shorter period. Its level is ``honeyeater_gpd_1200`` with its own
sign-off configuration ``signoff/honeyeater_gpd_1200.toml``. The top module
keeps its name, so the chip swaps the grade for the released block.

What stays as in release 1.2: the function at the ports cycle for cycle as the
testbench checks it (10 cycles at most from page input to the farthest vertex
bank write, 6 from reorder buffer read to the output port, one output beat per
cycle, 48 cycles at most for the shape-A cluster), ``ID`` and every register,
the outline (261.7 x 133.94 um), pins and pin order, sixteen scan chains, the
power pins, signals on M1 to M7, and a LEF byte for byte equal to release
1.2's. The port delays are the neighbours' and stay (page 420 ps, cluster
515 ps, AHB 1.0 ns), as do ``clk_ahb`` at 400 MHz, scan shift at 100 MHz, the
5% derate and the uncertainty of 28 and 10 ps. The core and AHB clocks are now
close to 3 to 1, which the crossings allow since the clocks are asynchronous.
SLVT stays at most 35% of cells, static IR drop at most 3% per rail with each
SRAM at 3.375 mW (3 mW at 1,066.7 MHz, scaled with the rate), the port
registers within 30 ps of the mean clock arrival and hold at least 10 ps at FF.

How it is built
~~~~~~~~~~~~~~~

The grade's sources are a copy of release 1.1's RTL, testbench, model and
design file with the release 1.2 patch and then the grade's own patch
(``grade/speed_1200.patch``) applied. Its design file is derived as release 1.2's
is: the copy's source paths, and ``clk_core`` at 0.83333 ns for period and
target, so every bench, gate-level, coverage, mutant and power run of the
grade is at 833.3 ps. ``constraints/honeyeater_gpd_1200.func.sdc`` is the
released functional SDC with the shorter period, since every exception still
holds for the same reason. The shift mode is the same as the released block's
and uses its SDC. The flow is the released one, run by ``make grade-TARGET`` in
``build/grade_1200`` with ``flow/grade_1200.tcl`` changing only the settings
that differ. Releases 1.1 and 1.2 keep their sources and scripts.

Budgets
~~~~~~~

Every hop loses 104.2 ps of period. At the ports the 420 and 515 ps are counted
from the reference register's late clock arrival and checked at the port
register's early one, which took about 44 ps in release 1.1 (277.3 against
233.4 ps). About 341 ps are then left inside the block on the page inputs and
``page_ready``, and about 246 ps on the cluster port, and hold padding for the
0 ps minimum delays takes part of that at SS.

The trial run (``runs/grade_trial.rst``) synthesized release 1.2's RTL at
833.3 ps and placed it with the grade's constraints. Placement times paths
with ideal clocks, so a port path there still has the 44 ps of clock terms to
lose, and an internal one the 20 to 30 ps that the tree's spread and routing
took in release 1.1. The aim at placement is therefore +30 ps on every internal
hop and +70 ps on every page pin path. Release 1.2's hops scaled to the shorter
period, and the trial's figures:

=================================================  ============  ==============  =============  ===========
Hop                                                 937.5 ps,     833.3 ps,       Trial,         Gain needed
                                                    release 1.2   scaled          placement      at placement
=================================================  ============  ==============  =============  ===========
bit-pointer loop (engine to engine)                 not a hop     not a hop       -59.0          89
engine pointers to head register and staging       +20.6         -83.6           +28.5          2
index lanes to first prefix stage                   +12.2         -92.0           -49.6          80
first to second prefix stage                        +39.0         -65.2           -74.6          105
second prefix stage to index launch                 +29.0         -75.2           -2.2           32
fine shift (E4) to dequantize (E5)                  +22.2         -82.0           -41.8          72
page pins to input register (E0)                    +28.2         -76.0           -13.9          84
input register to header parser                     not a hop     not a hop       -56.8          87
header parser to width resolver                     not a hop     not a hop       -24.9          55
index station to packer                             +65.2         -39.0           +100.1         0
offset (E2) to coarse shift (E3)                    +70.0         -34.2           +96.9          0
coarse (E3) to fine shift (E4)                      +82.1         -22.1           +26.4          4
output register (R5) to east pins                   +107.5        +3.3            +92.1          0
=================================================  ============  ==============  =============  ===========

Synthesis at the shorter period recovered part of what scaling predicts, but
not where logic is deep: the bit-pointer loop, the index prefix network and the
header parser behind the input register. The long hops across the field keep
+275 ps or more, so the bank field, stations and SRAM reads are not the risk.

Changes by class
~~~~~~~~~~~~~~~~

Neither latency path takes a stage. The page input path uses all ten of its
cycles and the reorder buffer path uses its sixth for a beat that waits in the
output buffer, so logic only moves between stages and is restructured.

================  ==============================================================================  ============
Class             Change                                                                          Gain needed
================  ==============================================================================  ============
Bit-pointer loop  The multiples and limits of the current and next section are registers that     89 ps
                  move on a promotion, so the loop reads them without a bank select. Each lane
                  has its own sum, the window shift and turn come straight from the lanes that
                  fit, and a stale beat is reused or dropped without waiting for the turn. The
                  update stays in one cycle.
Index chain       Sums cut to 10 bits, which are exact while every earlier index of the cluster   217 ps over
                  is in range, and kept in carry-save form through the partial and prefix         three hops
                  stages, with the carry joining in the last two rows. The launch stage adds 8
                  bits a lane for the bus, and the range check takes two sign bits. The error
                  flags become logic after the launch register, in the same cycle as before.
Vertex chain      Each dequantize add split at bit 11, with the low carry registered and added    72 ps
                  at launch (E6). E2 registers the exponent bias and the summed widths, and E3 a
                  one-hot block select for E4.
Page input        The width adders move behind the input register, so only the skid multiplexer   84 ps
                  stands between the page pins and E0.
Header parser     One data-end sum per record with the start in its top bits and a look-ahead     87 ps
                  overrun compare, the vertex end computed in the later stage, a registered
                  visible state and a one-hot pick, in the same cycles as before.
================  ==============================================================================  ============

The floorplan, stations, fences, layer pairs and clock tree are the released
ones, since the trial left every hop across the field with +275 ps or more.
Every layout places its pins from the released block's pin shapes
(``flow/pins.txt``, written by ``flow/pin_file.py`` with ``make pins``),
because the pin placer moves the north pins whenever the netlist changes. Repair aims 10 ps past the clock at every stage, so that sign-off at
each corner and the top level's flat timing find margin. Routing starts only
with no global-route overflow, and the last misses are repaired on the routed
database, as for the released block.

Resets and clocks at 833.3 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum reset length stays 10 ns, which is 12.0 core cycles at 833.3 ps
(10.7 at 937.5 ps). The core leaves reset 0.83 to 1.67 ns after
``rst_core_n`` rises, so the AHB side's worst case is 7.5 + 2.5 - 0.83 =
9.17 ns, still inside 10 ns. A reset held for 11 core cycles is shorter than
the rule. The simulator rounds the grade's period to 834 ps (417 ps half
periods), so the clocks run 2 ps an AHB cycle off 3 to 1 and their phase
sweeps a whole core period every 417 AHB cycles, about 1 us, within every
run. The core's synchronizers have 104.2 ps less to resolve in. The kit gives
no metastability data, so no failure rate is stated.
