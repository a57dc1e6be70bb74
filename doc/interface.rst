Tarim-SPU interface
===================

Tarim-SPU has three valid/ready streams on ``clk``: voxels in on the north edge, and parent records
and map records out on the south edge. A register ring on ``ring_clk`` enters and leaves on the west
edge, next to the scan ports. The function behind the ports is given in *Tarim-SPU specification*.

Ports
-----

==================  ===  =====  =====  ========  ============================================================
Port                Dir  Width  Side   Clock     Meaning
==================  ===  =====  =====  ========  ============================================================
``clk``             in   1      north            core clock, 833 ps (889 ps in releases 1.0 and 1.1)
``rst_n``           in   1      north  clk       core reset, active low, synchronised inside
``vox_valid``       in   1      north  clk       a child is offered
``vox_ready``       out  1      north  clk       the unit can take a child, from a register
``vox_coord``       in   32     north  clk       child coordinate
``vox_feat``        in   512    north  clk       64 signed INT8 channels
``vox_last``        in   1      north  clk       last child of the tile
``par_valid``       out  1      south  clk       a parent record is offered
``par_ready``       in   1      south  clk       the neighbour can take the record (drives the output stage's load enables)
``par_coord``       out  32     south  clk       parent key
``par_mask``        out  8      south  clk       occupancy, bit k for child offset k
``par_feat``        out  512    south  clk       per-channel signed maximum
``par_last``        out  1      south  clk       last parent of the tile
``map_valid``       out  1      south  clk       a map record is offered
``map_ready``       in   1      south  clk       the neighbour can take the record (drives the output stage's load enables)
``map_data``        out  32     south  clk       map record
``map_last``        out  1      south  clk       last child of the tile
``ring_clk``        in   1      west             ring clock, 4.0 to 6.6 ns, asynchronous to ``clk``
``ring_rst_n``      in   1      west   ring_clk  ring reset, active low, synchronised inside
``ring_in_valid``   in   1      west   ring_clk  a flit arrives from the previous unit
``ring_in_data``    in   16     west   ring_clk  flit
``ring_out_valid``  out  1      west   ring_clk  a flit leaves for the next unit, from a register
``ring_out_data``   out  16     west   ring_clk  flit, from a register
``scan_en``         in   1      west   clk       scan shift, and test enable of every clock gate, 0 in functional mode
``scan_in``         in   8      west   both      chain inputs, unused until the chains are stitched
``scan_out``        out  8      west   both      chain outputs, tied to 0 until the chains are stitched
==================  ===  =====  =====  ========  ============================================================

Streams
-------

A transfer happens at a rising ``clk`` edge at which valid and ready are both high. At full rate
each stream carries one transfer a cycle.

- Valid never depends combinationally on ready, on either side. The unit raises ``vox_ready``
  whenever its skid buffer has room and the core holds strides, whether or not ``vox_valid`` is high.
- Once the unit raises ``par_valid`` or ``map_valid``, the valid and the stream's data stay unchanged
  until the transfer. Only a core reset lowers them without a transfer.
- Ready may rise and fall in any cycle on both sides, and ``vox_ready`` may fall without a transfer.
- The unit samples ``vox_coord``, ``vox_feat`` and ``vox_last`` only at a transfer. It does not depend
  on their being held while ``vox_ready`` is low, and ``vox_valid`` may fall without a transfer.
- Within each stream, tiles leave in input order. The order between the ``par_`` and ``map_`` streams
  is free, and a testbench must not assume one.
- After a core reset the ``par_`` and ``map_`` data outputs are 0 until their first record.

Coordinates and keys
--------------------

============  =========  ====  ==========================================
Field         Bits       Size  Content
============  =========  ====  ==========================================
x             [10:0]     11    unsigned
y             [21:11]    11    unsigned
z             [31:22]    10    unsigned
============  =========  ====  ==========================================

``par_coord`` uses the same fields. With stride bits {sz, sy, sx} (1 for stride 2), each field of the
parent key is the child's field shifted right by its stride bit, with 0 in the field's top bit when
shifted. The child offset is {``vox_coord[22]`` & sz, ``vox_coord[11]`` & sy, ``vox_coord[0]`` & sx},
bit 0 for x. Keys are compared as unsigned 32-bit numbers, so z is the most significant field.

Features
--------

Channel c of ``vox_feat`` and ``par_feat`` is bits [8c+7:8c], a signed two's-complement INT8. Bits
[255:0] hold channels 0 to 31, which the low column stores and reduces, and bits [511:256] hold
channels 32 to 63.

Parent record
-------------

Every tile of n children gives between 1 and n parent records, in ascending key order.

=============  ======================================================================
Port           Content
=============  ======================================================================
``par_coord``  parent key
``par_mask``   bit k set when at least one child of the parent has offset k
``par_feat``   channel c is the signed maximum of channel c over the parent's children
``par_last``   1 on the tile's last parent
=============  ======================================================================

Map record
----------

Every child gives one map record. A tile's records leave in child order, 0 to n-1.

============  =========  ===================================================================
Bits          Field      Content
============  =========  ===================================================================
[7:0]         parent     number of the child's parent in its tile, 0 for the first parent
[15:8]        index      child index, the beat's position in its tile
[18:16]       offset     child offset {z, y, x}
[31:19]       tile       tile sequence, 0 for the first tile after a core reset, wraps at 8192
============  =========  ===================================================================

``map_last`` is 1 on the record of the tile's last child. The tile sequence counts every tile,
including both parts of an over-long tile.

Register ring
-------------

The ring is a daisy chain of 16-bit flits through the four units. Each node registers every flit
from ``ring_in`` to ``ring_out``, so a flit leaves a node exactly one ``ring_clk`` cycle after it
arrives, and the ring's latency is fixed at one cycle a unit.

A packet is three flits on consecutive cycles with valid high: a header, the data's bits [15:0]
and the data's bits [31:16]. A cycle with valid low ends any packet in progress, and the next valid
flit is taken as a header. Packets may follow each other without a gap.

=======  =========  =====================================================================
Bits     Field      Content
=======  =========  =====================================================================
[15:12]  hop        nodes still to pass before the addressed one
[11]     served     0 in a request, 1 once a node has served it
[10]     write      1 for a write, 0 for a read
[9:8]    reserved   written 0, passed on unchanged
[7:0]    address    register address
=======  =========  =====================================================================

A node serves a header with served 0 and hop 0. It sets served on the way out. For a read it
replaces the two data flits with the register's value, both halves taken at one ring edge. For a
write it passes the data flits on unchanged and writes the register when the third flit arrives.
A header with served 0 and a hop above 0 leaves with its hop one less. A served packet passes
unchanged. So hop h addresses the unit h places down the chain, counting the first unit after the
master as 0. A request that no unit serves returns with served 0 and its hop reduced by the
number of units. A write takes effect only when all three flits arrive.

For example, a read of TILES in the third unit is sent as 0x2001 and returns as 0x0801 followed by
the value. A write of 0x3 to STRIDE in the first unit is sent as 0x0400, 0x0003, 0x0000 and returns
as 0x0C00, 0x0003, 0x0000.

Register map
------------

All registers are 32 bits. Addresses not listed read 0, and writes to them or to read-only
registers are ignored, though the packet is still marked served.

=======  =============  ======  ==========  ===============================================
Address  Name           Access  Reset       Content
=======  =============  ======  ==========  ===============================================
0x00     STRIDE         RW      0x00000007  bits [2:0] {z, y, x}, 1 for stride 2, others 0
0x01     TILES          RO      0           tiles closed at ingest
0x02     CHILDREN       RO      0           beats taken into the key generator
0x03     PARENTS        RO      0           transfers on ``par_``
0x04     MAP_RECORDS    RO      0           transfers on ``map_``
0x05     INPUT_STALLS   RO      0           input stall cycles
0x06     OUTPUT_STALLS  RO      0           output stall cycles
0x07     ERRORS         RO      0           over-long tiles
0x08     REVISION       RO      constant    [15:8] base layers, [7:0] metal, per release
=======  =============  ======  ==========  ===============================================

STRIDE takes bits [2:0] of the data's low flit. A ring reset restores it, and a core reset leaves
it as it is. A read returns the ring's copy, which the core receives within the stride
propagation bound below.

REVISION is a constant of the layout, held in no flip-flop. Every read that a node serves returns
it, during a core reset, in the first packet after either reset and in every unit, so a read shows
which layout a unit carries. During a ring reset the node serves no packet at all. Bits [15:8] count
base-layer revisions and bits [7:0] metal-only revisions, and bits [31:16] read 0. Release 1.0
has no REVISION, and its node returns 0 for address 0x08, so a complete reply with served set and a
value of 0 marks a 1.0 unit. A write to REVISION is ignored and its packet is marked served, as for
the other read-only registers. Addresses 0x09 to 0xFF read 0.

=======  ==============  ==========  =====================================
Release  Layout          REVISION    Content
=======  ==============  ==========  =====================================
1.0      1.125 GHz       none        address 0x08 reads 0
1.1      1.125 GHz       0x00000101  base layers 1, metal change 1
2.0      1.2 GHz grade   0x00000200  base layers 2, no metal change
2.1      1.2 GHz grade   0x00000300  base layers 3, no metal change
3.0      1.2 GHz grade   0x00000400  base layers 4, no metal change
3.1      1.2 GHz grade   0x00000401  base layers 4, metal change 1
4.0      1.2 GHz grade   0x00000500  base layers 5, no metal change
3.2      1.2 GHz grade   0x00000600  base layers 6, no metal change
=======  ==============  ==========  =====================================

The counters live in the core. Each is 32 bits wide, wraps from 0xFFFFFFFF to 0, and clears on a
core reset only. An event is counted three core cycles after it happens.

- TILES counts a tile when its last beat (``vox_last``, or the 256th beat) leaves the skid buffer.
- CHILDREN counts beats as they leave the skid buffer, so up to two beats accepted on the port may
  not be counted yet.
- PARENTS and MAP_RECORDS count transfers on their ports.
- INPUT_STALLS counts ``clk`` cycles with ``vox_valid`` high and ``vox_ready`` low outside the core
  reset. Which cycles after a core reset count depends on the release, as below.
- OUTPUT_STALLS counts ``clk`` cycles in which ``par_valid`` is high with ``par_ready`` low, or
  ``map_valid`` high with ``map_ready`` low. A cycle with both counts once.
- ERRORS counts tiles closed at their 256th beat without ``vox_last``.

INPUT_STALLS is meant to measure back-pressure from the unit's own input. Releases 1.0 to 3.0 also
count the cycles after a core reset in which the core waits for its strides, which measure the
ring's stride latency instead. Release 3.1 counts a cycle only once the core holds its strides:

========  =====================================================================================
Release   A cycle counts in INPUT_STALLS when
========  =====================================================================================
1.0-3.0   ``vox_valid`` is high and ``vox_ready`` low, outside the core reset
3.1, 4.0  ``vox_valid`` is high and ``vox_ready`` low, outside the core reset, and the core holds
          its strides
========  =====================================================================================

The core holds its strides from the cycle after it takes its first stride transfer following a
core reset (section "Crossings"). This state is cleared by a core reset only, so it never falls
outside one. In releases 3.1 and 4.0 the cases around it count as follows:

- **The cycle in which the strides arrive.** ``vox_ready`` is registered and rises one cycle after
  the core first holds its strides. That first cycle has ``vox_ready`` low, so it counts once when
  ``vox_valid`` is high. A unit that holds ``vox_valid`` high through a core reset and the whole
  wait therefore counts exactly one cycle for the wait, where 3.0 counts every cycle of it.
- **During a core reset.** No cycle counts, and the counter clears, as in every release.
- **After a core reset.** Cycles in the wait for strides do not count, however long the ring takes.
  From the arrival cycle on, every cycle with ``vox_valid`` high and ``vox_ready`` low counts.
- **During a ring reset.** The core keeps its strides, so counting goes on as before. A core reset
  within a ring reset leaves the core without strides until the ring reset ends. The core then drops
  the first transfer and takes the second, and nothing counts until then.
- **A stride write in mid-traffic.** The core keeps holding its old strides until the new ones
  arrive, so counting does not pause, and the write itself adds no cycle.

The core copies all seven counters at one edge into a snapshot register, and the ring copies the
snapshot as a whole into its own registers. A counter read returns the ring's copy. So the values of
one read, and of reads that see the same snapshot, all come from one core edge.

Crossings
---------

Strides cross from the ring to the core, and counter snapshots from the core to the ring, through
four-phase request and acknowledge handshakes. The sender loads a held data register at the edge
that raises its request and keeps it until the acknowledge has come back low. The data paths are
bounded to one core period, so the data are settled before the request has passed the
synchroniser. We derive the bounds below from one rule. A level that one domain changes reaches a
register that acts on it in the other domain within three cycles of the receiving clock (the two
synchroniser flops and the acting register), or four when the first flop goes metastable and
resolves to the old value. One handshake makes four such crossings, two each way. C is a core
cycle (0.833 ns) and R a ring cycle (4.0 ns), and each bound is given with the allowance for
metastability, then without it. Bounds after a reset count from its edge 2' (section "Resets at
the ports").

- **Stride propagation.** The ring offers its STRIDE register continuously, starting a new
  transfer whenever the last one has closed. The worst case is a write that lands at the very edge
  at which a transfer is loaded with the old value. That transfer must close (8R + 8C) before the
  next one loads the new value, and the core takes it up to 4C later. So the core holds the new
  strides at most 8R + 12C (42.0 ns) after the ring edge that takes the write's third flit, or
  6R + 9C (31.5 ns) without metastability. A tile whose first beat transfers at a later edge is
  keyed with them.
- **Strides after a core reset.** The transfer on offer may take up to 4R + 4C to appear, the core
  discards it, a full handshake (8R + 8C) brings the next one, and ``vox_ready`` rises one core
  cycle after the core takes it. With the ring out of reset, ``vox_ready`` therefore rises at most
  12R + 13C (58.8 ns) after the core reset ends, or 9R + 10C (44.3 ns) without metastability, and
  never sooner than R + 2C, which it reaches when the reset cut short a handshake whose transfer the
  core had already taken. If a ring reset falls in that wait, the same bound counts from the ring
  reset's edge 2'.
- **Snapshot age.** The core loads a snapshot, the ring captures it at most 4R later, and the next
  snapshot is loaded only after the acknowledge has risen and fallen (a further 4C + 4R + 4C) and is
  captured 4R after that. A read can fall just before that capture, so the snapshot it returns was
  taken less than 12R + 8C before the ring edge that takes the read's data-low flit. Adding the
  three-cycle counting delay, a read includes every event that happened more than 12R + 11C
  (57.2 ns) before that edge, or 9R + 9C (43.5 ns) without metastability, and no event after it.
  After a ring reset the ring first captures the snapshot that waited through it, which can be
  older. The next one arrives at most 9R + 8C (42.7 ns) after the ring reset's edge 2', or 7R + 6C
  (33.0 ns) without metastability, and the bound holds from then on.
- **Snapshots around a core reset.** The snapshot register has no reset, and the core loads no new
  snapshot from its reset until 16 core cycles after it ends. That covers a ring capture of a
  request that the reset cut short, for ring periods up to 6.6 ns. The first snapshot of the cleared
  counters reaches the ring at most 20C + 4R (32.7 ns) after the core reset ends, or 20C + 3R
  (28.7 ns) without metastability.

Resets at the ports
-------------------

Each domain counts edges of its own clock from the edge at which the synchroniser's first flop
samples its reset low (edge 0 on entry, edge 0' on release).

=====================================  ===============  ================================
Event                                  Core             Ring
=====================================  ===============  ================================
last transfer accepted                 edge 2           flit at edge 1
port valid and ready registers low     from edge 2      ``ring_out_valid`` from edge 2
synchronous reset acts                 edges 3 to 2'    edges 3 to 2'
first transfer possible after release  edge 4'          flit at edge 3'
=====================================  ===============  ================================

After a core reset ``vox_ready`` rises only once the core has its strides, as derived above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - stride write during a tile
     - The tile keeps the strides of its first beat. The new strides key every tile whose first beat
       transfers after the stride propagation bound, and a tile that starts within it is keyed
       wholly with the old strides or wholly with the new.
   * - stride write while a first beat waits in the skid buffer
     - The beat keeps the strides of its port transfer, so the write does not touch its tile.
   * - counter read during a core reset
     - The read returns the last snapshot that the ring captured before the reset, whole and
       uncleared. Reads return it until the first snapshot after the reset arrives.
   * - stride write during a core reset
     - The ring's STRIDE register takes the write. The core discards the transfer on offer after its
       reset and takes the next, which carries the write, so the first tile is keyed with it.
   * - REVISION read during a core reset
     - The ring serves it as usual and returns the release's value.
   * - REVISION read as the first packet after a ring reset
     - The header can be taken at edge 3' at the earliest, and the read returns the release's value.
   * - counter read during a ring reset
     - No read is served. The node drops every flit from one cycle before its reset acts until the
       reset ends, so the master sees the packet cut short or missing. Afterwards reads return 0
       until the next snapshot arrives, which is the first ring edge after the reset when the core
       is running.
   * - back-pressure while the output buffer drains
     - The gather is held while the buffer holds parents and the output stage can take one, so
       parents leave in gather order and none is lost. The slot is held longer, and the input may
       stall.
   * - duplicate coordinates
     - Separate children of one parent with the same offset. Both enter the maximum, the mask bit is
       set once, and each child gets its own map record.
   * - over-long tile
     - The 256th beat closes the tile as if ``vox_last`` were set, ``par_last`` and ``map_last`` mark
       that tile's ends, and ERRORS counts one. The next beat is child 0 of a new tile, keyed with
       the strides of its own port transfer, and that tile counts in TILES and in the tile sequence.
   * - core reset in mid-tile
     - Every tile in flight is dropped, with any record not yet transferred. The first beat
       accepted after the reset is child 0 of a new tile, whose tile sequence is 0.
   * - ring reset in mid-packet
     - Flits that left the node before the reset form a cut-short packet downstream, and a write
       cut short is not applied. After the reset the node takes the first valid flit as a header,
       so the master must send nothing while any unit's ring is in reset.
   * - order between ``par_`` and ``map_``
     - Free. Each stream keeps the input's tile order.
   * - core reset alone during a handshake
     - The last stream transfer can happen at edge 2 of the reset, and none after. The stride transfer on
       offer is discarded and the next one taken, so no stale or torn stride is applied. A snapshot
       that the ring is capturing stays unchanged until the capture is done.
   * - ring reset alone during a handshake
     - The held stride and snapshot registers keep their values until their handshakes close. The
       core keeps its strides and waits with its snapshot request, and the ring offers the reset
       strides as soon as its reset ends. The core holds the reset strides within the stride
       propagation bound, counted from the ring reset's edge 2'.
