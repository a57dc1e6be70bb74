Tarim-SPU specification
=======================

Tarim-SPU is the sparse 3-D max-pooling and stride unit of the lidar NPU. It takes tiles of up to
256 active child voxels in hash order, groups the children of each parent by sorting their parent
keys, takes the per-channel maximum of their INT8 features and emits one record per parent. In
child order it also emits one child-to-parent record per child for the upsampling layers. The NPU
places four units, one per sparse-convolution cluster, and every figure below is per unit.

We build the unit as one flat hardened block in ASAP7, clocked at 1.125 GHz, with about 48,000
standard cells and 12 SRAM macros, and in a second grade at 1.2 GHz for the NPU's faster part
(section "Speed grade 1.2 GHz"). A register ring on its own clock sets the strides and reads the
counters. What is seen at each port and register, bit by bit, is specified in *Tarim-SPU
interface*, and the chip-level hookup in *Tarim-SPU integration notes*.

Function
--------

**Tiles.** A tile is the run of beats on the voxel stream up to and including the beat with
``vox_last`` set. Each beat carries one child: a 32-bit coordinate, 64 signed INT8 channels and the
tile-end flag. The child index is the beat's position in its tile, from 0 to 255. Tiles are aligned
to the stride, so no parent has children in two tiles. A tile that reaches 256 beats without
``vox_last`` is closed at its 256th beat as if the flag were set and counted as an error, and the
beats after it form a new tile.

**Strides, parent key and child offset.** Each axis has a stride of 1 or 2, set in the ring's STRIDE
register (stride 2 on every axis after reset). Where an axis has stride 2, the parent key holds that
coordinate shifted right by one bit (px = x >> sx, and likewise for y and z), in the same field as
the input, so the field's top bit is 0. The bits shifted out form the 3-bit child offset {z, y, x}.
An axis with stride 1 keeps its coordinate and gives an offset bit of 0. A tile is keyed with the
strides that the core holds at the port transfer of its first beat, and they hold for the whole
tile.

**Sort order, parents and numbering.** Key records {parent key, child index, child offset} are
ordered by {parent key, child index}, ascending and unsigned. The order is total, so the merge has
no ties, a parent's children leave the tree next to each other, and siblings leave in arrival order.
Parents leave in ascending key order and are numbered 0, 1, 2 and so on within their tile. The
tile's last parent carries ``par_last``.

**Masks and maximum.** Bit k of a parent's mask is set when the parent has a child with offset k.
Channel c of the parent's features is the signed maximum of channel c over its children. Duplicate
coordinates are not a special case. They are separate children of one parent with the same offset,
both enter the maximum, and each gets its own map record.

**Map records.** Each child gets one 32-bit record {tile sequence, child offset, child index, parent
number}, and the records of a tile leave in child order after the tile's gather has finished. Every
bit carries information. The bit layout is given in *Tarim-SPU interface*, section "Map record".

Pipeline
--------

Tile parity (bit 0 of the tile sequence) selects the feature slot, the key store and the map store
of a tile, so in steady state tile n is ingested while tile n-1 is merged and gathered and tile
n-2's map is read out. There is one interlock. A tile's first beat leaves the skid buffer only when
the tile two before it has released the slot, one cycle after its last feature read. That release
also frees the key store, the leaves' next-tile registers and the sorter banks of that parity. The
gather reads a tile only while its map store is free, which it is from the end of the read-out of
the tile two before until the end of the tile's own gather.

- **Ingest.** A two-entry skid buffer sits behind a registered ``vox_ready``. Every beat enters it
  with the core's current strides, and only the copy of a tile's first beat is used. The key
  generator forms the parent key and offset, and the features are written to the tile's slot at the
  child index.
- **Run sorter.** An insertion sorter of 16 entries orders each run of 16 consecutive children (run
  r holds indices 16r to 16r + 15). Three banks of 16 records rotate between collecting, writing out
  and holding the tile's last run. Runs other than the last are written to the tile's key store at
  address {run, position}, one record a cycle, and their first three records are also caught in
  their leaf's next-tile registers. The last run stays in its bank and feeds leaf 15, which stages
  its first two records. The tile closes when every run is in place.
- **Leaves.** Leaves 0 to 14 each hold a three-entry queue and three next-tile registers, so each
  starts a tile full, and are refilled from the tile's key store with one read per store a cycle.
  They hold records without the run bits of the child index, which every record of a run shares. A
  popped record is replaced two cycles after the pop. Reads are granted first to leaves that are empty or were just popped,
  then to leaves still owed records, then to the rest, round robin within each tier, and a leaf
  whose node above is full waits behind the others. A leaf with no run in the tile shows its
  end-of-run mark at once.
- **Merge tree.** Fifteen two-input nodes in four levels merge the 16 runs. Each node compares its
  two heads and pops the smaller into a two-entry output queue in the same cycle, taking its room
  from a registered count. A node that sees a mark on one input passes the other alone, and when
  both show marks it forwards one mark and both inputs move on to the next tile. So the tree never
  drains between tiles.
- **Gather.** The gather holds each record together with its successor, so it knows whether a child
  ends its parent when it issues the child's feature read. It numbers the parents, writes each
  child's map record into the tile's map store at the child index, and issues a read only when the
  parent output has room. It issues at most one child every 64 / ``REDUCE_LANES`` cycles.
- **Reducer columns.** Two columns, for channels 0 to 31 and 32 to 63, each sit between the two
  macros that hold their half of both slots. A column registers its 256 bits of read data and folds
  them into a running signed maximum in the next cycle.
- **Parent output.** A finished parent goes straight to the ``par_`` output stage when the output
  buffer is empty and the stage has room. Otherwise it is written to the 64-entry output buffer.
  The buffer is single-ported, so it is read only in cycles without a write, and the gather is held
  while it drains. The stage holds two parents, and ``par_ready`` drives its load enables directly.
- **Map output.** After a tile's last feature read, the map output reads the tile's map store at
  child indices 0 to n-1, one a cycle, into a three-entry output stage paced by ``map_ready``. The
  store is free after its last read.
- **Ring node and crossings.** The ring node forwards 16-bit flits, holds the STRIDE register and
  returns counter values and, from release 1.1, the layout's revision. Strides cross to the core, and counter snapshots to the ring, through
  four-phase request and acknowledge handshakes with two-flop synchronisers.

Memories
--------

The block holds 12 macros. Each is a single-port kit macro behind one wrapper per size, and its read
data are valid in the cycle after the read.

========================  ================  =====  ===================================================
Use                       Macro             Count  Organisation and accesses
========================  ================  =====  ===================================================
feature slots             fakeram7_256x256  4      slot s is a low half (channels 0 to 31) and a high
                                                   half, addressed by child index. One slot is written
                                                   by ingest while the other is read by the gather.
key stores                fakeram_256x64    2      one per tile parity, address {run, position},
                                                   record {key, index, offset} in bits [42:0].
                                                   Written during ingest, read by the leaves' refills
                                                   during the merge, never both in one cycle.
map stores                fakeram7_256x32   2      one per tile parity, addressed by child index.
                                                   Written in parent order during the gather, read in
                                                   child order after it.
output buffer, features   fakeram7_64x256   2      low and high channel halves of 64 parents, written
                                                   or read, never both.
output buffer, records    fakeram7_64x28    2      {last, mask, key} (41 bits) across the pair, as
                                                   above.
========================  ================  =====  ===================================================

The kit's SRAM views are typical only. Their timing arcs, the delays and the setup and hold checks
alike, carry a 10% derate at every corner, and every figure that rests on them is an estimate.

Tile schedule
-------------

The throughput target is one full tile per 272 cycles (256 beats and 16 cycles of overhead). The
binding resource is the feature slot, which a tile holds from its first beat to its last feature
read. Because the two slots alternate, a tile can start only when the tile two before it has left
its slot, so the period is half the slot's holding time.

A lone full tile, counted from its first record into the sorter, runs as follows in the cycle
model, whose timing follows the RTL.

==============================================  =====
Event                                           Cycle
==============================================  =====
first record into the sorter                    0
last record into the sorter                     255
tile closes, leaves take their staged records   257
first record leaves the root                    262
first feature read                              264
last feature read                               519
slot free                                       520
next tile's first record into the sorter        522
last map store read                             775
==============================================  =====

The slot is held for 256 cycles of ingest, 6 cycles from the last record to the first pop (2 to
close the tile, 4 through the tree), 2 cycles of look-ahead in the gather and 256 reads, which is
520 cycles, and the next tile but one enters 2 cycles after the slot is freed. So the period is
261 cycles when no read is lost. Back to back, leaves that wait for a refill lose a few reads
more. The cycle model (``python3 model/spu_cycle_model.py all``) gives the following for 300 full
random tiles with both outputs ready.

=======================================  ===============
Case                                     Result (cycles)
=======================================  ===============
period, mean                             261.1
longest interval between tile starts     267
reads lost to refills, mean and worst    0.1 and 3
slot held, mean and worst                520.2 and 523
period with 32 reduce lanes              512.0
=======================================  ===============

The target is met with 11 cycles to spare on the mean and 5 on the longest interval. The merge
tree spends 256 pops and about one cycle for each tile's mark, and the next tile's leaves are
already loaded, so the tree does not set the period. The bench's workload run measures
``tile_cycles`` on the RTL over random tiles and ``blocky_tile_cycles`` over the blocky tiles
below.

**Blocky key orders.** Tiles arrive in hash order, so the key order is arbitrary, and the rate
must also hold where the merge takes one leaf's records in long blocks. The workload run adds six
kinds of full tile, six of each back to back: blocks of 16 records in rising, falling and shuffled
leaf order, shuffled blocks of 8 and of 4, and rising blocks of 16 with two children a parent. With
two staged records a leaf, as frozen, the slowest kind took 273.25 cycles a tile (bench
``test=workload``, seed 1, in both simulators).

The cause is the key store's one read a cycle at the start of a tile. Every leaf then holds only
its staged records and wants one more, and the tree's node queues fill from the leaves, while the
leaf being drained needs a read every cycle to keep the root busy. A leaf's refill loop is three
cycles and its queue three entries, so a leaf whose first block comes early finds itself short and
the root loses a cycle. The cycle model gives the following periods for 40 tiles of each kind.

================================  ======  =========  =========  ========  ========
Leaves                            random  shuffled   shuffled   shuffled  rising
                                          blocks 16  blocks 8   blocks 4  blocks 16
================================  ======  =========  =========  ========  ========
two staged records (frozen)       261.9   272.0      272.6      270.3     265.4
four-entry leaves                 261.9   273.8      274.5      271.5     265.4
three-entry node queues           263.4   274.1      272.6      269.2     272.6
two key store reads a cycle       261.0   264.8      264.3      263.1     262.9
drained path read first           263.7   263.7      268.2      269.4     263.0
three staged records              261.0   264.5      266.3      265.6     263.4
================================  ======  =========  =========  ========  ========

Deeper queues only move records forward and add reads. Serving the leaf on the path that the root
drains first helps long blocks but costs random tiles 2 cycles and leaves blocks of 4 near the
target. A third staged record removes fifteen reads from the start of every tile and gains about
what a second read port would, so the leaves stage three. Each leaf holds its records without the
four run bits of the child index, which keeps the cost to 362 cells. The model agrees with the
bench within about 1.5 cycles a tile. The bench gives 266.50 cycles a tile for the slowest blocky
kind and 261.20 for random tiles in the simulator that ``make sim`` runs, and 268.25 and 261.1 in
sign-off's bench (``test=workload``, seed 1; the two simulators draw different tiles).

**Partial tiles.** The two slots are fixed, and each tile holds its slot for its ingest, the run
write-out, the tree depth and its reads, so tiles smaller than 256 run below one child a cycle. The
RTL gives the following for 40 tiles of one size back to back, timed from the second tile's first
beat to the last tile's as the workload run times full tiles (release 3.2's RTL, 833 ps, seed 1,
run 44).

========  ===============  ==================
Children  Cycles per tile  Children per cycle
========  ===============  ==================
1         5.8              0.174
2         7.0              0.286
4         9.0              0.444
8         13.0             0.615
16        21.0             0.762
17        29.5             0.576
20        31.0             0.645
24        33.0             0.727
32        37.0             0.865
33        45.5             0.725
48        53.0             0.906
49        61.8             0.793
64        69.0             0.927
65        77.8             0.836
96        101.2            0.949
128       133.0            0.962
129       142.2            0.907
192       197.2            0.974
240       245.1            0.979
241       253.8            0.949
248       257.3            0.964
255       260.6            0.978
256       261.1            0.980
========  ===============  ==================

A tile of k children takes about k + 5 cycles when k is at most 16 or a multiple of 16. Just above
a multiple of 16 (k = 16r + 1) a tile takes about 8 cycles more, and the excess shrinks as its last
run fills, so the rate against size is a sawtooth with its teeth at 16r + 1. In such a tile the
last full run waits a cycle in the run sorter, is written to the key store after the last record,
and the tile closes only when no bank is writing, up to 15 cycles later. A lone tile of 17 children
gives its first parent 31 cycles after its last beat, against 16 for a tile of 16. The cycle model
closes such a tile before its last run is written, so it gives about 2 cycles a tile less than the
RTL at these sizes.

**A small tile among full ones.** A small tile after a full one takes the slot that the full tile
two before has just released, and the next full tile must wait for the other slot, which the
previous full tile holds until its last read. With one small tile after every three full ones, a
tile of 1 to 240 children adds about 261 cycles to the run, one full period, whatever its size. The
input then sees ``vox_ready`` low for about 265 - k cycles before the next full tile (245 cycles for
20 children), and for only one or two cycles before the small tile.

**Map stream.** A tile holds its map store from its first map write to its last map read, 512.1
cycles on average and 515 at most in the model. Counted from the hold alone, the two stores would
allow 2P - 512 cycles of map hold-off a tile, which is 10.0 cycles at P = 261.1 and 7.1 for the
worst tile. The model shows that the map stream does not stall the unit in that way. The map port
needs n cycles a tile, so holding ``map_ready`` low for an average of H cycles a tile sets the period
to about n + H once that exceeds the unhindered period. The table gives the period and the cycles
added to an 80-tile run when ``map_ready`` is held low for N cycles on every k-th tile.

===  ===========  ===========  ===========  ============
k    N = 4        N = 8        N = 16       N = 32
===  ===========  ===========  ===========  ============
1    261.0 / 6    263.9 / 243  271.8 / 883  287.6 / 2163
2    261.0 / 2    261.0 / 6    263.9 / 244  271.8 / 883
4    261.0 / 0    261.0 / 0    262.5 / 116  266.4 / 435
8    261.0 / 0    261.0 / 0    261.8 / 59   263.9 / 219
===  ===========  ===========  ===========  ============

So full tiles keep the unhindered period with up to about 4 cycles of map hold-off a tile on
average, and about 272 cycles, n + H, with 16. An isolated hold-off of 8 cycles costs nothing.
Beyond the allowance, each cycle of hold-off becomes a cycle of input stall, and nothing is lost.

**Parent stream.** The gather stops issuing once the output buffer and the output stage hold more
than 60 parents, because up to six parents are still in flight behind that decision (64 + 2 - 6 =
60). So with one parent a child the unit rides out 60 cycles of ``par_ready`` low before the gather
holds.

**Parent rate under back-pressure.** A finished parent bypasses the output buffer only when the
buffer is empty and the output stage has room. At one parent a cycle the stage holds one parent in
steady state, so a single cycle with ``par_ready`` low fills it and the next parent goes into the
buffer. That starts a pass through the buffer, during which the gather is held. On the peak
workload, with ``par_ready`` low in cycle t only, the pass runs as follows.

==============  =======================================================================================
Cycles          Event
==============  =======================================================================================
t               ``par_ready`` low, the stage fills
t+1 to t+6      six parents are written: the one that met the full stage, one issued while the hold
                is decided, and four in the gather's read, data, fold and parent stages. The buffer is
                not read in these cycles, and the port takes the two parents of the stage at t+1 and
                t+2 and then stands empty.
t+7 to t+12     six buffer reads, one a cycle
t+9 to t+14     the port takes the six parents
t+15 to t+19    the buffer is empty and the gather is released, and the next parent needs five cycles
                (hold register, read address, read data, fold and parent register) to reach the stage
t+20            transfers resume at one a cycle
==============  =======================================================================================

A pass that writes W parents delivers W + 2 of them in 2W + 8 cycles, and W is at least six at one
parent a cycle. So the single-port buffer never delivers more than one parent in two cycles, a pass
at the peak workload delivers 8 parents in 20 cycles (0.4 a cycle), and one cycle of ``par_ready``
low costs 12 cycles without a transfer instead of one. With ``par_ready`` high in each cycle with
chance d, the bypass carries on average H = d / (1 - d) parents between passes, which gives a rate
of about (H + 8) / (H + 20). That is 0.43, 0.48 and 0.59 parents a cycle at 50%, 75% and 90%,
against the 0.5, 0.75 and 0.9 that the port would take. At 50% a low cycle often falls inside a
pass and lengthens it, so the rate stays below the estimate. Tiles with several children a parent
rarely fill the stage, because their parents are finished several cycles apart.

The bench's drain run measures the rate with ``par_ready`` drawn at random each cycle and
``map_ready`` high, from the first parent of the second tile to the first parent of the last tile
(``make drain`` on the release commit, four-state simulator, seed 1). The peak workload is full tiles in which every child has
its own parent. The stride-2 workload is full tiles of 32 parents with eight children each, one at
every offset. "Allowed by duty" is the lesser of the duty and the rate with ``par_ready`` always high.

============================  ====  ===============  ==========  =========  ==============  ==================================================
Workload                      Duty  Parents a cycle  Cycles a    Estimate   Allowed by      Run
                                                     tile                   duty
============================  ====  ===============  ==========  =========  ==============  ==================================================
peak, one child a parent      50%   0.395            547.2       0.43       0.50            ``test=drain +duty=50 +children=1``, seed 1
peak, one child a parent      75%   0.479            464.0       0.48       0.75            ``test=drain +duty=75 +children=1``, seed 1
peak, one child a parent      90%   0.586            411.5       0.59       0.90            ``test=drain +duty=90 +children=1``, seed 1
peak, one child a parent      100%  0.980            261.0                  0.980           ``test=drain +duty=100 +children=1``, seed 1
stride 2, eight children      50%   0.122            261.1                  0.122           ``test=drain +duty=50 +children=8``, seed 1
stride 2, eight children      75%   0.122            261.1                  0.122           ``test=drain +duty=75 +children=8``, seed 1
stride 2, eight children      90%   0.122            261.1                  0.122           ``test=drain +duty=90 +children=8``, seed 1
stride 2, eight children      100%  0.122            261.1                  0.122           ``test=drain +duty=100 +children=8``, seed 1
============================  ====  ===============  ==========  =========  ==============  ==================================================

The stride-2 workload keeps its full rate at every duty, so the consumer's hold-off costs it
nothing. The peak workload loses more than the consumer withholds at every duty below 100%, by the
pass cost above. The tile period grows with it, so the input stalls rather than any parent being
lost. A buffer that can be written and read in one cycle, or a deeper output stage, would recover
most of the rate, but the RTL is frozen.

Parent latency
--------------

A parent must leave the south edge at most six cycles after its last child's feature read when
nothing is back-pressured, and we plan four. We count clock edges. The parent latency starts at the
edge at which the slot macro takes the last child's read address (edge 0) and ends at the edge at
which the parent transfers on the ``par_`` port with ``par_ready`` high. The RTL with 64 lanes gives
the following.

=====  ===========================================================================
Edge   Event
=====  ===========================================================================
-1     the gather loads its read-address register (the read is decided before it)
0      the slot macro takes the read address
1      the reducer column registers the read data
2      the running maximum, mask, key and parent valid are final
3      the parent is bypassed into the ``par_`` output register
4      the parent transfers on the port
=====  ===========================================================================

The parent latency is therefore four cycles, as planned. ``make check-latency`` watches the slot
macros' address pins and measures it for every parent of its run (``parent_latency_cycles``). The
bench sees only the ports, so its latency run bounds it from below. A tile's first map record
transfers no earlier than three edges after the tile's last read, so for a one-child tile the
parent latency is at least the parent's transfer edge less the map record's transfer edge plus
three (``parent_latency_floor_cycles``, 3), and the run fails if that exceeds six.

The bench's latency run also gives ``beat_to_parent_cycles`` (16). It is counted for a lone
one-child tile in an idle unit with both outputs ready, from the edge at which the tile's only
beat transfers on the ``vox_`` port to the edge at which its parent transfers on ``par_``. It holds
the whole trip through the unit: two edges through the skid buffer and the key record, ten more
through the sorter, the tile close, the merge tree and the gather's look-ahead to the read, and
then the four of the parent latency. So 16 = 12 + 4, and only the last four count against the
six-cycle limit.

With 32 lanes the upper 16 channels of each column fold one cycle later, and the parent
transfers after five. The two spare cycles are not to be filled with wire stages, because the
columns sit directly above the south edge.

Clocks and resets
-----------------

========  ========  =============================================================
Clock     Period    Use
========  ========  =============================================================
clk       889 ps    datapath, core side of both handshakes
ring_clk  4.0 ns    ring node and its side of both handshakes, asynchronous to clk
shift     10 ns     both clocks in scan shift, with ``scan_en`` high
========  ========  =============================================================

No clock is divided or generated in the block. Each reset port is sampled in its own domain by two
plain flip-flops that take both of its edges, and one more register gives the synchronous reset of
every other register in the domain. Port valid and ready registers also clear on the second
flip-flop's output, one cycle before the reset acts, so no port accepts a transfer while the logic
behind it is in reset. A transfer can still happen at the edge that clears them, and a beat taken
there is dropped with its tile. Clock gates take the reset in their enables, and valid and
occupancy bits are never gated. Synchroniser flops and the data registers of the two handshakes
have no reset.

**Core reset alone.** The pipeline empties and every tile in flight is dropped, together with any
output not yet transferred. The counters and the tile sequence clear. ``vox_ready``, ``par_valid``
and ``map_valid`` are low during the reset, and ``par_`` and ``map_`` data read 0. The ring goes on
serving packets. After the reset the core discards the stride transfer on offer, takes the next one,
and only then raises ``vox_ready``. The first beat accepted is child 0 of a new tile.

**Ring reset alone.** The ring registers return to their reset values, so the strides return to 2
on every axis. The node drops every incoming flit from one cycle before the reset acts until it
ends, and ``ring_out_valid`` stays low. Counter reads return 0 until the next snapshot arrives. The
datapath runs on with the strides it has. The ring sends the reset strides when its reset ends, and
they apply from the next tile whose first beat transfers after the core has them.

**Minimum reset pulse.** Each reset must be held for at least four cycles of its own clock, so that
the synchroniser passes it with certainty and the synchronised reset acts at several edges.

**Power-up.** At power-up every register holds an arbitrary value, the ring's side of the stride
handshake included. Both resets must therefore be asserted, and ``rst_n`` must stay low until
``ring_rst_n`` has been low for at least four ``ring_clk`` cycles. Otherwise the core can leave its
reset while the ring's request and stride registers still hold their power-up values, and take a
stride transfer that nobody wrote. The four-state reset check found this case with both resets at
the minimum pulse, where the core ran from 6.2 ns and the ring's request was first reset at 14 ns.
After power-up, either reset may be asserted alone at any time.

The review cases on resets are settled as follows (*Design review*, cases P1 to P4).

- Boot order. Either reset may end first. After a core reset the core discards the stride transfer
  on offer, because it may have been loaded before the host's last write, and takes the next one. A
  STRIDE write completed before the core reset ends therefore applies to the first tile. A write
  made later applies within the stride propagation bound (*Tarim-SPU interface*, section
  "Crossings").
- Reset synchronisation. Both edges of each reset pass through the two-flop synchroniser, and only
  its output is used, so no register sees a reset change near its own clock edge.
- Stride sampling. The strides are captured at the port transfer of a tile's first beat and travel
  with it through the skid buffer, so a write made while that beat waits for a slot does not touch
  the tile.
- Interrupted tiles. A core reset drops the rest of the tile in flight. The gather unit upstream
  must restart at a tile boundary, and the first beat after the reset is child 0 of a new tile.

Register ring
-------------

The ring node serves one packet at a time, with the packet format and register map given in
*Tarim-SPU interface*, section "Register ring". The header's address, write bit and a flag for a
packet that this node serves are registered as the header passes. When the data-low flit arrives
and is accepted, the read multiplexer puts both halves of the value into the node's output flit
register and a holding register, and any address not in the register map reads 0. Every register
access happens on ``ring_clk`` (4.0 ns).

Revision register
~~~~~~~~~~~~~~~~~

REVISION (address 0x08) tells software which layout a unit carries. Bits [15:8] count base-layer
revisions and bits [7:0] metal-only revisions. Release 1.1 reads 0x00000101, base layers 1 and
metal change 1. Release 1.0 has no such register and reads 0 at 0x08, so software that finds 0
there has a 1.0 unit.

The register was added to the routed 1.0 layout as a metal-only change, built from the spare gates
(*Tarim-SPU integration notes*, section "Spare cells"). It has no flip-flop. One decoder, twelve
spare NAND2 and NOR2 gates, is high in the cycle in which the data-low flit of a read of 0x08 that
this node serves is on ``ring_in_data`` and accepted, so its value is taken at the same edge as a
counter's. Its inputs are the registered address bits [7:0], write bit and served-here flag, the
flit position, and the accept term, which is low from one cycle before a ring reset acts until it
ends. An inverter gives its complement. Each bit that reads 1 then ORs the decoder into the D input
of the ``ring_out_data`` flop of its bit, which has no reset:

- Bit 8 (base layers) is a NOR2 of the decoder and the old D input, and an inverter.
- Each metal bit that reads 1 (bit 0 in release 1.1) uses one spare group of its own. Its NOR2
  takes the decoder's complement and its group's tie cell, so the bit reads 1 because that tie is
  low. The group's two inverters and NAND2 OR the result into the bit's D input.

A later metal-only revision changes bits [7:0] by rewiring alone:

- To make bit k read 1, a free spare group near the ring node is wired as bit 0's group is, on
  ``ring_out_data[k]``. The spare groups that such a change would take, nearest first, are listed
  in the integration notes.
- To make a bit read 0 again, the D input of its ``ring_out_data`` flop is joined back to its old
  net, and the group's NAND2 output is left unconnected. Its inputs stay driven.

Bits [15:8] change only with the base layers, so a base-layer revision sets them in the RTL.
Every 1 of the value comes from an OR gate at a D input of the output flit register, which adds
no path through another register and leaves the read of every other address as it was.

1.2 GHz grade
^^^^^^^^^^^^^

The 1.2 GHz grade (release 2.0) is laid out again from synthesis, so it is a base-layer revision
and reads 0x00000200, base layers 2 and no metal change. Bits [15:8] are set in the RTL as before.
Each bit of [7:0] is the output of a kit inverter of its own (``INVx1_ASAP7_75t_R``, in the wrapper
``spu_revision_bit``), which the read multiplexer takes like any other read data. Every inverter
input sits on a tie-high net, so every metal bit reads 0. Synthesis keeps the eight inverters as
instantiated, under these names in the synthesized netlist:

===  ======================================================
Bit  Instance
===  ======================================================
0    ``u_ring_node.u_revision_bit0.u_revision_inverter``
1    ``u_ring_node.u_revision_bit1.u_revision_inverter``
2    ``u_ring_node.u_revision_bit2.u_revision_inverter``
3    ``u_ring_node.u_revision_bit3.u_revision_inverter``
4    ``u_ring_node.u_revision_bit4.u_revision_inverter``
5    ``u_ring_node.u_revision_bit5.u_revision_inverter``
6    ``u_ring_node.u_revision_bit6.u_revision_inverter``
7    ``u_ring_node.u_revision_bit7.u_revision_inverter``
===  ======================================================

A metal-only change on this grade needs no spare gates for the value:

- To make bit k read 1, the input of bit k's inverter is moved from its tie-high net to the tie-low
  net of a nearby spare group, which the group's TIELO cell drives. The group's own gates stay
  where they are.
- To make the bit read 0 again, the input is moved back to a tie-high net.

Only the wires of that one input pin change, and the read of every other address and bit stays as
it was.

Release 2.1
^^^^^^^^^^^

Release 2.1 is laid out again from synthesis as well, so it reads 0x00000300, base layers 3 and no
metal change. Bits [7:0] come from the same eight inverters under the same names, with their inputs
on tie-high nets, and a metal-only change on 2.1 sets them as on 2.0.

Release 3.0
^^^^^^^^^^^

Release 3.0 is 2.1 laid out again from synthesis in a smaller outline, so it reads 0x00000400, base
layers 4 and no metal change, set by a patch of its own on top of 2.1's. Bits [7:0] come from the
same eight inverters as on 2.0 and 2.1.

Release 3.1
^^^^^^^^^^^

Release 3.1 is a metal-only change on 3.0's routed database (section "Release 3.1, input stalls"),
so it reads 0x00000401, base layers 4 and metal change 1. Bit 0's inverter input moves from the
shared tie-high net to the tie-low net of the spare group nearest to the inverter, as described
for 2.0 above. The other seven inverters keep their inputs on the tie-high net.

Release 4.0
^^^^^^^^^^^

Release 4.0 is laid out again from synthesis (section "Release 4.0, slot banks"), so it reads
0x00000500, base layers 5 and no metal change. Bit 0's inverter input is back on the tie-high net
with the other seven, so a metal-only change on 4.0 sets the bits as on 2.0.

Release 3.2
^^^^^^^^^^^

Release 3.2 is laid out again from synthesis after 4.0 (section "Release 3.2, margin"), so it takes
the next base value and reads 0x00000600, base layers 6 and no metal change. Bit 0's inverter input
is on the tie-high net, as on 4.0.

Floorplan and clocking
----------------------

The outline is a 3:1 rectangle, long side east-west, set by the channel between the gather unit to
the north and the convolution array to the south. Voxel inputs are on the north edge, with each half
of ``vox_feat`` over the column that stores it and ``clk``, ``rst_n`` and the narrow ``vox_`` ports in
the middle. The ``par_`` and ``map_`` streams leave on the south edge, each half of ``par_feat`` under
the column that computes it. The ring and scan ports are on the west edge. From west to east the
block holds a strip for the ring node, crossings and counters, the low feature column, the centre
(key generation, sorter, tree, gather control, parent numbering, map) and the high feature column.
The clock enters on the north edge between the two columns.

Each clock gets its own tree from its port. Ten macros (the feature slots, the output buffer and
the map stores) are clocked about 90 ps (SS) ahead of the register leaves, from a higher net of the
``clk`` tree through a buffer of their own. Their inputs need 50 ps of hold, 55 ps with the 10%
derate of their typical-only views, and their input paths had at least 217 ps of setup slack at SS
before the change, so the early clock replaces about 2,000 hold buffers and gives the read data more
time. The key stores are clocked two buffers after their leaf instead, because their address
paths, from the leaves' refill counts through the refill arbiter, are the longest in the block,
while their read data had about 90 ps to spare. After the tree the scan chains are reordered leaf by leaf, so that a shift passes from
one leaf of the tree to another about 660 times in all rather than 6,300.

The core area is set so that the first floorplan's utilisation is 53%. With our estimate of about
8,000 um² of standard cells and 16,570 um² of macros, that is 24,570 / 0.53 = 46,360 um², and at 3:1
a core of about 373 x 124 um. The first synthesis corrected the cell figure, and the outline
frozen with the RTL is given under Status below. The exact outline, macro positions, channels, pins and grid are derived in
*Floorplan notes*. The 1.2 GHz grade keeps this floorplan with the same macro positions and pins,
and adds M5 straps over the middles of the two output record macros (section "Speed grade 1.2
GHz").

Power grid
----------

Supply enters only from C4 bumps at 50 um pitch, alternating VDD and VSS, at sites the package
team has fixed. The grid from M9 down to the M1 rails is ours. The requirement allows a static
drop of 3% per rail at 1.25 times peak-workload power. Static drop is linear in the load current,
so we hold the drop at the measured peak power to 3% / 1.25 = 2.4%. The block is one level, so this
budget is not shared.

The peak workload is back-to-back full tiles in which every child has its own parent and the
features are random, with both outputs ready. Power is averaged over its steady state only, from
the first beat of the second tile to the last beat of the second-last tile (the bench prints both
times as ``peak_start_ns`` and ``peak_end_ns``), because an average over fill and drain reads about 20% low. Every macro is counted at its
given power (6 mW per 256x256, 2.5 mW per smaller macro, 44 mW in all). The drop is measured at
the cells and at the macro supply pins on the final routed database, at SS (0.63 V), where the
targets are stated, so 2.4% is 15.1 mV a rail.

Port budgets
------------

Each budget is the part of the period taken outside the block, referred to the mean clock arrival
at the port registers. A stream's budget applies in both directions, so ``vox_ready`` is held to 356
ps like the voxel inputs, and ``par_ready`` and ``map_ready`` to 445 ps like the outputs they pace.
The time left inside is the period less the budget and the 27 ps setup uncertainty.

===========================================  ========  ========  ==========================================
Ports                                        Clock     Budget    Left inside the block
===========================================  ========  ========  ==========================================
``vox_*``, both directions                   clk       356 ps    889 - 356 - 27 = 506 ps
``par_*``, ``map_*``, both directions        clk       445 ps    889 - 445 - 27 = 417 ps
``ring_*``, both directions                  ring_clk  1.6 ns    4000 - 1600 - 27 = 2373 ps
``rst_n``, ``scan_*``                        clk       444.5 ps  889 - 444.5 - 27 = 417.5 ps
every port in scan shift                     both      5.0 ns    10000 - 5000 - 27 = 4973 ps
===========================================  ========  ========  ==========================================

The 417 ps behind ``par_ready`` and ``map_ready`` is what their paths to the output stages' load
enables may take. ``scan_in[7]``, whose chain begins on the ring's flops, is timed against
``ring_clk`` at 2.0 ns instead.

Every output comes straight from a register, and every input goes into a register through at most
a load-enable multiplexer. The exception is ``par_ready`` and ``map_ready``, which drive the load
enables of the two output stages directly, because a registered ready cannot pace a registered
valid at one transfer a cycle. The rest of the pipeline is paced from registered occupancy. The
ring inputs are a second exception. The node rewrites the header and selects the read data between
``ring_in`` and its output flit register, which the ring's 4.0 ns leaves ample time for.

Timing targets
--------------

=============================  ===============================================================
Item                           Target
=============================  ===============================================================
setup                          SS, 0.63 V, 100 C, with 5% OCV early and late
hold                           SS and FF, with 5% OCV
uncertainty                    27 ps setup, 8 ps hold
clock crossings                max delay of one core period without clock latency, and no hold
                               check in functional operation; in scan shift both clocks come from
                               one tester source in phase and every path between them is timed
threshold voltage              SLVT on at most 25% of instances, LVT unrestricted
signal routing                 M1 to M7, with M8 and M9 for supplies only
drivers and loads              BUFx4_ASAP7_75t_L at every input, 10 fF on every output
=============================  ===============================================================

Both modes (functional and scan shift) are closed at both corners. The 1.2 GHz grade keeps every
row with the core clock at 833 ps, and its budget by path class is given in section "Speed grade
1.2 GHz".

Speed grade 1.2 GHz
-------------------

The NPU's faster part clocks its clusters at 1.2 GHz, so the unit has a second grade at an 833 ps
core period (release 2.0). Function, the 272-cycle tile rate, the parent latency of at most six
cycles and the behaviour of the stream ports cycle by cycle are those of release 1.1. Two things
differ. REVISION reads 0x00000200 (section "Revision register"), and a stride or counter handshake,
whose ring-side steps take fixed ring cycles, spans about 7% more core cycles. *Tarim-SPU
interface* gives those bounds as sums of ring and core cycles (8R + 12C for a stride), which hold
unchanged, and *Tarim-SPU integration notes* give their values at 833 ps. The grade is
laid out again from synthesis inside the outline and pins of 1.1, so the NPU floorplan takes either
grade. Macro positions, the grid below M9, the clock tree, the cells and every wire are its own.
Every other target stands as above, and the ring (250 MHz) and scan shift (100 MHz) are unchanged.

Like release 1.1, the grade is the frozen RTL with patches applied to a copy: the REVISION patch of
1.1 and the grade's own (``grade/``), which adds the eight revision inverters and sets the base
revision to 2. Release 1.0 and 1.1 rebuild from the same files as before.

The stream ports' budgets keep their absolute values, so the block's share of each stream path
shrinks by 56 ps. The reset and scan inputs' budget is half the period, so their share shrinks by
28 ps, and the ring and shift budgets do not change.

===========================================  ========  ========  ==========================================
Ports                                        Clock     Budget    Left inside the block at 833 ps
===========================================  ========  ========  ==========================================
``vox_*``, both directions                   clk       356 ps    833 - 356 - 27 = 450 ps
``par_*``, ``map_*``, both directions        clk       445 ps    833 - 445 - 27 = 361 ps
``ring_*``, both directions                  ring_clk  1.6 ns    4000 - 1600 - 27 = 2373 ps
``rst_n``, ``scan_*``                        clk       416.5 ps  833 - 416.5 - 27 = 389.5 ps
every port in scan shift                     both      5.0 ns    10000 - 5000 - 27 = 4973 ps
===========================================  ========  ========  ==========================================

The macro power that the limits state rises with the clock, because on the peak workload every
macro is accessed every cycle: 6.41 mW per 256x256 and 2.67 mW per smaller macro (889 / 833 of
the release's figures). Sign-off adds each macro's Liberty power on the workload (about 3.4 mW a
macro at 833 ps) to the stated figure, so a record macro draws about 6.0 mW in the drop analysis.

Starting point
~~~~~~~~~~~~~~

We timed the routed database of release 1.1 with the grade's constraints, in both modes at both
corners, and ran sign-off's power and drop on it at 833 ps (run 16). Sign-off finds 10 of 27,535
endpoints short by 9.6 ps at most at SS. The flow's timer, which reads about 8 ps worse than
sign-off on this block, sorts the endpoints within 100 ps of failing by class (``make
class-slack``):

====================  =======================  ==========  ============================================
Class                 Failing (within 100 ps)  Worst       Worst path
====================  =======================  ==========  ============================================
refill arbiter        12 (97)                  -17.5 ps    grant register to key store address
macro address, data   4 (44)                   -17.1 ps    leaf refill count to key store address
merge node            0 (599)                  0.0 ps      leaf queue entry to tree node record
feature reduction     0 (40)                   +78.5 ps    running maximum to running maximum
port                  0 (14)                   +33.0 ps    ``par_ready`` to an output stage's gate
other                 1 (2,668)                -2.4 ps     leaf queue entry to a neighbour's head mark
====================  =======================  ==========  ============================================

Hold at FF and the whole of scan shift pass. Power on the peak workload is 114.6 mW, 6.6% over
release 1.1, and the static drop is 2.33% on VDD and 2.40% on VSS, on the limit, both at the
supply pin of the east output record macro.

Budget
~~~~~~

Each class is closed at its cause, in this order of preference: threshold by slack within the SLVT
cap, useful skew within the clock check's limits, placement and macro positions, the grid, and RTL
re-pipelining only where a report shows that nothing else closes a class.

- Refill arbiter and key store address. These paths set the release's worst slack, +46.4 ps at
  889 ps, so the 56 ps cut leaves them about 10 ps short. Synthesis and repair that aim at 833 ps
  from the start size them and swap them to SLVT by slack, well inside the cap, and the key stores
  stay clocked two buffers after their leaf, whose read data keep their own slack. No pipeline
  change is needed, so the refill latency and the tile schedule stay as they are. A stage in the
  refill loop would cost far more than the 3.75 cycles that the tile period has in hand.
- Merge node, feature reduction and the rest. Repair at 833 ps closes them with the same means.
- Ports. The binding port path is ``par_ready`` (and ``map_ready``) to the load enables of the
  output stages, +33 ps on the 1.1 layout at 833 ps, with the net spread under both feature
  columns. Repair buffers it as a tree at 833 ps. The voxel inputs carry the hold buffers of the
  input hold check, which now cost setup, and stay within 450 ps. The outputs leave their registers
  through one buffer, well within 361 ps.
- Hold. Hold is repaired at FF after setup, on the global routes and once more on extracted wires,
  to the flow's 6 ps margin. The key stores' inputs, clocked late, and the macros clocked early,
  whose lead shrinks at FF, are where it binds.
- Drop. The record macros draw as much as the feature macros (6.0 mW each at 833 ps, with their
  Liberty power) on a sixth of the area, and sign-off draws a macro's current from the middle of its
  M4 supply stripes, which ran up to 1.2 um to the nearest M5 strap of their net. Each record macro
  gets an M5 strap of each net that has none within 0.336 um of its middle (*Floorplan notes*,
  section "1.2 GHz grade").

The grade keeps the spare groups of the release's grid and adds four around the ring node and two
around each control unit (ingest, refill arbiter, gather control, parent output and map output).

Release 2.1, power
------------------

The NPU places four units, and its power budget asks for a tenth less from each unit's standard
cells at the peak workload. Release 2.1 is the 1.2 GHz grade laid out again for that. Function,
ports, pins, outline, period, limits and sign-off constraints are those of release 2.0, and
REVISION reads 0x00000300 (section "Revision register"). The target is at most 111.0 mW on 2.0's
workload (``test=workload``, seed 1, 833 ps, the bench's peak window, SS), 2.6 mW under 2.0's
113.62 mW, which is a tenth of its 25.59 mW of standard cells. The margins of 2.0 are held, not
spent:

=====================================  ==========================================
Item                                   Release 2.1
=====================================  ==========================================
peak power, SS                         at most 111.0 mW
setup, SS                              at least +25 ps
hold, FF                               at least +5 ps
register skew                          within the clock check's 41.6 ps
static drop per rail                   VDD at most 2.22%, VSS at most 1.96%
SLVT                                   at most 25% of instances
leakage at SS and at FF                no higher than 2.0's
=====================================  ==========================================

Like 2.0, release 2.1 is the frozen RTL with patches applied to a copy: those of 1.1 and 2.0, then
its own in ``lp/`` (the clock gates below, the base revision and the bench's REVISION value). A
layout setting that only 2.1 uses is in its own flow settings file, and its one flow-only
constraint is in a file of its own beside 2.0's.

Starting point
~~~~~~~~~~~~~~

We read sign-off's power of 2.0 on the peak workload by instance, the registers behind each clock
gate with the gate's enable ratio from the same activity, the hold cells by the paths that they pad,
leakage by threshold flavour at both corners, and each logic cell's drive against its setup slack
(run 23):

=============================  =========  ========
Group                          Instances  mW
=============================  =========  ========
macros, stated figures         12         47.00
macros, Liberty power          12         41.03
registers                      12,898     11.08
logic and repair               37,602     8.38
clock tree and clock gates     565        3.86
hold buffers                   3,244      1.16
port buffers                   1,137      1.11
standard cells                            25.59
=============================  =========  ========

By unit, the registers with their gates draw 3.90 mW in the sorter, 2.80 mW in the gather, 2.31 mW
in the ingest, 1.38 mW in the parent output, 0.59 mW in the counters and their crossing, and 0.10 mW
in the map output. The logic cells carry synthesis names, so they are counted by group only.

- Registers. 9,722 registers sit behind 47 gates (7.37 mW), 2,821 take the core clock directly
  (3.63 mW), 288 the ring clock, and 67 are the spare groups' flops, 12,898 in all. The gates of the feature register, both columns' data and
  maxima, the parent port register and the sorter's collection stage open in 98% of cycles, and
  their data change in a third to a half of them, so they hold no saving. The leaf queues' and the
  banks' gates open in 1% to 12% of cycles. A clocked register draws 1.13 uW when its data stand
  still. Of the ungated registers, the merge nodes' head and second records (1,290 flops, 1.56 mW)
  load in 4% to 40% of cycles by level, the counters (224, 0.27 mW) count in 0% to 98% by counter,
  and the counter snapshot (224, 0.25 mW) loads in 3.5%.
- Hold buffers. 2,503 (1.04 mW) pad the paths from ``vox_feat`` and ``vox_coord`` into the ingest
  skid buffer, 12 paths from other input ports through logic, 532 internal paths, 181 scan shift
  paths and 16 the lockup latch, 3,244 in all. The input paths
  ended with +20 to +83 ps of hold slack at FF, +31 ps in the middle, where 5 ps are needed. The
  repair on the global routes saw the skid buffer's gated clock 10 to 20 ps later at FF than the
  routed tree has it, and a BUFx2 or BUFx4 gives only 16 to 22 ps at FF.
- Lockup latch. The flow times the latch from the ring clock's edge at 0 under the minimum delay
  between the clocks, though it opens half a shift period later, and repaired a 133 ps hold miss
  that sign-off's shift mode does not have.
- Leakage. At SS the standard cells leak 216.6 uW (LVT 62.4, RVT 83.1, SLVT 71.1), at FF
  15.1 uW. That is 1% of their power, so a threshold swap counts for its leakage and for the
  smaller internal power of a higher threshold, not for the total.
- Drive against slack. Of 36,400 logic cells, 4,569 are x2 or larger and 1,945 are LVT or SLVT with
  more than 100 ps of setup slack at SS.

Two figures of 2.0 needed explaining. Its synthesis has 46,287 cells against run 17's 50,789 at the
same period, and the difference is not a random draw: six seeds give 46,152 to 46,418 on 2.0's RTL
and 50,383 to 50,959 on run 17's. Synthesis repairs the logic wherever a simulation from power-up
shows an unknown value at an output, and on run 17's RTL that repair turned 648 of 1,078 choices
into gates, about 4,500 AO21 and OA21 cells in the merge tree and the parent output stage. With the
eight revision inverters in the RTL it turns only 19. A clock gate whose enable is unknown until
long after reset has the same effect, which is why every gate of 2.1 takes its group's reset in its
enable.

2.0's register skew is 40.5 ps at SS against 1.0's 30.1 ps because of the ingest unit's three gated
branches (the feature register and the two skid buffer entries, 1,608 registers), which hang on the
root buffer. The tree builder left them short by about 10 ps at the clock tree stage, so they hold
the earliest registers at 25 ps ahead of the mean. Without them the skew is 29.2 ps, against 26.6 ps
in 1.0.

The input registers cannot simply be clocked earlier to save their hold cells. Depending on where
the tree puts the skid buffer's branch, the input paths need 14 to 40 ps of delay at FF beyond the
port buffer. Moving the branch that far ahead of the reference register takes 25 to 65 ps at SS,
while the rest of the registers already span 25 to 31 ps of the 41.6 ps window.

Budget
~~~~~~

=============================  =======  ===================================================  ========  ========
Class                          2.0 mW   Change                                               Budget    Run 27
=============================  =======  ===================================================  ========  ========
hold cells                     1.16     hold on the input paths repaired once, on extracted  -0.80     -0.81
                                        wires; the kit's delay cells (HB1xp67 to HB4xp67,
                                        two to three times a buffer's delay for half its
                                        switching energy) beside the buffers
registers and clock tree       14.94    gates on the merge nodes' head and second records,   -1.60     -1.88
                                        on each counter and on the counter snapshot (38
                                        gates, 1,738 registers), each behind the wrapper
                                        with its group's reset in the enable
logic and repair               8.38     on the global routes, each LVT or SLVT logic cell    -0.20     -0.13
                                        goes to RVT where every path through it keeps 30 ps
                                        of setup slack at SS
lockup latch                   0.00     the flow times the latch at its falling edge         0.00      0.00
port buffers                   1.11     none, since sign-off asks for them                   0.00      -0.10
macros                         88.03    none, since every macro is accessed every cycle      0.00      +0.03
total                          113.62                                                        -2.60     -2.89
=============================  =======  ===================================================  ========  ========

The budget's classes add up to 2.60 mW, which would have left 111.02 mW, 0.02 mW over the target
with no reserve (*Design review*, case H3). The run 27 column is the layout that was signed off,
at 110.73 mW.

The register figure counts 1.13 uW for each clock edge that a gate holds back, on the enable
ratios above, and the branches behind the new gates, which switch only when their gate opens.
Every change below keeps the margins.

- Merge node gates. The head record's gate opens in exactly the cycles in which the head loads: a
  pop from the node above while a second record or a push is there, or a push into an empty head,
  and during reset. The second record's gate opens for every push while the head holds a record,
  which covers each of its loads and a few cycles more. Both registers keep their load terms, so
  a cycle in which a gate opens without a load leaves them as they are, and the node's function and
  its one-cycle compare and pop are unchanged. The pop comes from the compare of the node above,
  which now ends at a gate's enable pin as well as at 43 load enables; those paths had 75 to 80 ps
  of setup slack on the D pins before, and sign-off times the enable pins (setup at SS and the clock
  gating checks) with the rest.
- Counter snapshot. Its gate opens for a load or a reset, and the load term alone decides what
  the snapshot takes, so it still holds through a core reset while the ring may sample it
  (*Design review*, case R4).
- Skew. The tree builder leaves the branches behind the new record gates late, up to 20 ps after
  the registers' mean at SS, while the ingest unit's three gates, on the root net, hold their
  registers up to 24 ps ahead of it. Each of these 33 gates stays on its own net, and the flow
  tries it in six drive strengths and with a buffer in front, and keeps the choice that gives the
  narrowest spread of its own registers and one register of every other leaf net. Moving a late
  gate up the tree instead loaded the nets above it and took their other branches later.
- Setup margin. Sign-off has read 8 to 10 ps above the flow's routed slack, so repair aims at 20 ps
  to keep 25 ps at sign-off. The threshold recovery keeps 30 ps on the global routes, for the
  detailed wires and the hold cells still to come.
- Input hold. The paths from the input ports are left out of the hold repair on the global routes
  and repaired on extracted wires with the routed tree.
- Lockup latch. A constraint of the flow alone times the latch from its opening edge, half a shift
  period late, so the hold repair leaves its output alone. Sign-off's shift mode times it as before.

We re-implement from synthesis rather than change 2.0's routed database, because the new gates
change the netlist and its tree, and because half of the saving is in hold cells that a repair on
a new tree decides.

Reduce lanes
------------

``REDUCE_LANES`` is 64, so each column reduces 32 channels a cycle and the unit takes one child a
cycle. After trial synthesis, 32 to 64 lanes are accepted, at one child per 64 / ``REDUCE_LANES``
cycles, and the RTL takes 32 or 64. At 32 lanes each column reduces 16 channels a cycle over two cycles a child, the memories and
most registers are unchanged, and the setting moves the cell count by only about 550 cells. The
throughput goal holds ``tile_cycles`` x ``REDUCE_LANES`` / 64 to 272.

Release 3.0, compact outline
----------------------------

A smaller NPU floorplan leaves the unit a channel about 18% smaller, so release 3.0 is release 2.1
laid out again from synthesis in a 3:1 outline of at most 40,000 um². Function, clock, ports, pin
sides and pin order, limits and margins are 2.1's. The outline, the pin positions, the macro
placement, the power grid and the bump sites are its own, and REVISION reads 0x00000400 (section
"Revision register"). The floorplan notes, section "Compact derivative", derive the outline and place
the macros and pins.

==========================================  ==============================  ==============================
Item                                        Release 2.1                     Release 3.0
==========================================  ==============================  ==============================
die                                         381.510 x 127.170 um            345.870 x 115.290 um
die area                                    48,517 um²                      39,875 um², at most 40,000
starting utilisation                        53%                             64%
ports, pin sides, pin order                 2.0's                           2.1's
pin positions                               2.0's                           moved with the floorplan
feeding bumps                               14                              the same 14 sites and nets
limits (periods, port budgets, drop,        2.0's                           2.0's
layers, SLVT, throughput, cells)
power at the peak workload, SS              at most 111.0 mW                at most 111.0 mW
setup at SS, hold at FF                     at least +25 ps and +5 ps       at least +25 ps and +5 ps
register skew                               within 5% of the period         within 5% of the period
standard-cell leakage, SS and FF            no more than 2.0's              reported against 2.1's
==========================================  ==============================  ==============================

The specification's starting utilisation of 53% cannot hold in an outline of 40,000 um², which at
53% would need 46,086 um² of core, so 3.0 starts at 64%. Every other target is unchanged.

Release 3.1, input stalls
-------------------------

Release 3.1 is release 3.0 with one change of function, made on 3.0's routed database from spare
gates and wires alone, so that 3.0's base-layer masks are kept. INPUT_STALLS no longer counts the
cycles after a core reset in which the core waits for its strides (*Tarim-SPU interface*, section
"Register map"), and REVISION reads 0x00000401. Limits, margins, ports and pins are 3.0's.

The RTL change is one term in the ingest's event register, ``event_input_stall``, which now takes
``vox_valid & ~vox_ready & stride_valid``. ``stride_valid`` is the register of the stride crossing
that a core reset clears and the core's first stride transfer sets. In the layout it is made as
follows:

- Every flip-flop in the netlist keeps only its QN output, and synthesis keeps each register's
  polarity, so the event register's D net carries the old event, with the core reset already folded
  in, and the stride crossing's register gives ``~stride_valid`` on its QN net.
- One spare group gives both gates. Its inverter takes the old D net, and its NOR2 takes the
  inverter's output and ``~stride_valid``, so the NOR2 output is the old event AND ``stride_valid``.
  The event register's D input moves to the NOR2 output. The group's NAND2 and second inverter stay
  on its tie cell.
- The group is the free one whose tie cell stands nearest to the event register, by measured
  distance, so that the new wires stay short. On 3.0 the event register and the stride crossing's
  register sit side by side on the same clock leaf.
- Bit 0 of REVISION's metal byte is set by moving its revision inverter's input to the tie-low net
  of the spare group whose tie cell stands nearest to that inverter (section "Revision register").

On 3.0's routed database the change finds these cells and nets (queried by name and measured from
the placement):

=====================================  ===================================================================
Item                                   On release 3.0
=====================================  ===================================================================
event register                         ``u_ingest.event_input_stall``, at (65.77, 27.54) um
its D net                              from a buffer at (119.61, 27.54) um, wired on M1 to M5
stride crossing's register             ``u_stride_crossing.stride_valid``, at (66.26, 26.19) um, QN net on
                                       M1 to M4, same clock leaf as the event register
spare group for the gates              ``spare_1_3``, tie cell 8.9 um from the event register (next:
                                       ``spare_0_3`` at 14.9 um)
revision inverter                      ``u_ring_node.u_revision_bit0.u_revision_inverter``, at
                                       (5.89, 27.81) um, input on the TIEHI net of all eight inverters
tie-low net for bit 0                  that of ``spare_1_0``, tie cell 8.8 um from the inverter
nets whose pins change                 7: the old D net, the two new nets, ``~stride_valid``, the
                                       group's tie net, the tie-high net and ``spare_1_0``'s tie-low net
=====================================  ===================================================================

The inverter and NOR2 add a little delay at the event register's D input, on a path from the
``vox_`` ports and the input buffer's ready register, and the new path from the stride crossing's
register to the event register is a one-gate path on one clock leaf, which hold must still meet.
Both margins of 3.0 are held, setup at least +25 ps at SS and hold at least +5 ps at FF.

Only the wires of the nets whose pins change are drawn again. A net that only gains a pin keeps its
wires, and the router adds a branch. Of a net that loses a pin, the router's incremental session
takes off the wires that reach the pin that left and keeps the rest, which the detailed router then
goes on from. The global route of the change is held to the highest layer of the wires of the nets
that lose a pin (M5, on the event register's old D net; the group's tie net and the tie-high net
reach M3). Drawing those nets again whole instead let the detailed router put the long D net on M6
and M7 whatever its global route's layers, since its layer range holds for every net. The change
renews the masks of M1 to M5 and V1 to V4 and keeps V5 to M9 and the base layers (run 35), which
sign-off's ``frozen`` check holds against 3.0's routed database.
Release 1.1's change renewed 13 masks, because the router then used every signal layer.

Release 4.0, slot banks
-----------------------

Release 4.0 is release 3.1's function, INPUT_STALLS included, with the feature slots in eight
256x128 macros (``fakeram_256x128``, the family of the key stores' 256x64) in place of the four
256x256. It is built from synthesis in 3.0's outline, with 3.1's ports, pins and pin order, 3.0's
bumps and the 1.2 GHz grade's limits and constraints, and REVISION reads 0x00000500.

Why banks
~~~~~~~~~

Each reduce column reads 256 bits a cycle, from one of its two slot macros. A 256x256 macro carries
its 256 read and 256 write data pins on one 84 um edge at a pitch of 0.144 um, and 3.0 faces two
such edges across each column's 22.68 um channel, so the reducer's 1,024 read bits come out of four
edges that are 84 um long, two of them into each channel (the specification's first known risk).
A 256x128 macro is 16.72 x 84 um, with 128 read and 128 write data pins on its 84 um edge at 0.288
um. In 4.0 each reduce column is split by channel into two halves of 16 channels, and each half
reads the two macros that face its own channel, so eight edges at half the pin density feed four
channels. Release 4.0 measures whether that eases the paths from the slot macros to the reduce
columns, the leakage and the hold repair against 3.0, and reports it either way.

Banks
~~~~~

Bank b of a slot holds channels 16b to 16b + 15, bits [128b + 127 : 128b] of a beat's
``vox_feat``, at the child's index. Banks 0 and 1 make the low half that ``u_column_low`` reduces,
banks 2 and 3 the high half that ``u_column_high`` reduces.

===================  ====  ========  =============  ===============================
Instance             Slot  Channels  Feature bits   Read into
===================  ====  ========  =============  ===============================
``u_slot0_bank0``    0     0-15      127:0          ``read_data_low[127:0]``
``u_slot0_bank1``    0     16-31     255:128        ``read_data_low[255:128]``
``u_slot0_bank2``    0     32-47     383:256        ``read_data_high[127:0]``
``u_slot0_bank3``    0     48-63     511:384        ``read_data_high[255:128]``
``u_slot1_bank0``    1     0-15      127:0          ``read_data_low[127:0]``
``u_slot1_bank1``    1     16-31     255:128        ``read_data_low[255:128]``
``u_slot1_bank2``    1     32-47     383:256        ``read_data_high[127:0]``
``u_slot1_bank3``    1     48-63     511:384        ``read_data_high[255:128]``
===================  ====  ========  =============  ===============================

The instances are those of ``u_feature_slots``. The four banks of a slot share its chip enable, write enable and address, which the port steering
sets as before: a write of slot s enables its banks with the write address, and a read of slot s
with the read address. The registered read-slot bit then selects, for each half, the read data of
slot 0's or slot 1's two banks. On the peak workload ingest writes one slot while the gather reads
the other, so all eight slot macros are enabled in every cycle, four written and four read.

Power
~~~~~

The limits state 3.21 mW for each 256x128 macro, half of a 256x256 macro's 6.41 mW rounded up, so
the slots' stated figures come to 25.68 mW against 3.0's 25.64 mW. Sign-off adds each macro
instance's Liberty power to its stated figure. The kit's views give every macro of these families
the same clock pin energy, 1.345 pJ per edge, which at 833 ps is 3.23 mW, and 0.13 mW of leakage,
whatever its size (3.0's sign-off power: 3.36 to 3.47 mW for each of its 12 macros, run 37). Four
more macro instances therefore add about 13.4 mW, and 4.0's power at the peak workload comes to
about 124 mW against 3.0's 110.94 mW, whatever the standard cells draw. The goal of at most
111.0 mW would need the standard cells at 10 mW, while 3.0's registers alone draw 9.8 mW and its
clock tree 3.15 mW. We expect 4.0 to miss that goal by about 13 mW and report its figure. The
drop estimate of the grid takes each slot macro at 6.76 mW and the block at 137 mW (floorplan
notes, section "Slot banks").

Targets
~~~~~~~

==========================================  ==============================  ==============================
Item                                        Release 3.0                     Release 4.0
==========================================  ==============================  ==============================
die, ports, pins, pin order, bumps          its own                         3.0's (3.1's routed database)
slot macros                                 4 x fakeram7_256x256            8 x fakeram_256x128
macros in all                               12                              16
limits                                      2.0's                           3.0's, 256x128 at 3.21 mW
power at the peak workload, SS              at most 111.0 mW                at most 111.0 mW
setup at SS, hold at FF                     at least +25 ps and +5 ps       at least +25 ps and +5 ps
IR drop at SS                               at most 2.4%                    at most 2.4%
register skew                               within 41.6 ps                  within 41.6 ps
standard-cell leakage at SS                 224.0 uW                        at most 3.0's 224.0 uW
starting utilisation                        64.44%                          reported against 53%
==========================================  ==============================  ==============================

Release 4.0 also reports against 3.0 its SLVT count, its hold cells, the worst path from a slot
macro to a reduce column at SS and the fullest gcell of the global route over the slot macros and
their channels.

Release 3.2, margin
-------------------

Release 3.2 is release 3.1's function, INPUT_STALLS included, with 3.0's memories (four 256x256
slot macros, 12 macros in all), built again from synthesis in 3.0's outline with 3.1's ports, pins
and pin order, 3.0's bumps and the 1.2 GHz grade's limits and constraints. REVISION reads
0x00000600. It is the release that integration takes in place of 3.1, which met its bars with
little in hand: VDD drop 2.36% against 2.4%, register skew 40.8 against 41.6 ps and power 110.94
against 111.0 mW.

Release 4.0 read better figures in the same outline, and run 41 traced them. Its hold cells, SLVT
count and leakage lie within the scatter of placements of 3.0's own synthesis, and 3.1's come from
one placement at the far end of it. Its drop gain comes from the straps over the record macros and
the map stores on the north edge. Release 3.2 takes 4.0's grid, centre arrangement and clock tree
settings without the slot banks (floorplan notes, section "Release 3.2").

Targets
~~~~~~~

==========================================  ==============================  ==============================
Item                                        Release 3.1                     Release 3.2
==========================================  ==============================  ==============================
die, ports, pins, pin order, bumps          3.0's                           3.1's routed database
power at the peak workload, SS              at most 111.0 mW                at most 111.0 mW
setup at SS, hold at FF                     at least +25 ps and +5 ps       at least +25 ps and +5 ps
IR drop at SS, each rail                    at most 2.4%                    at most 2.2%
IR drop at 1.25 times peak, each rail       at most 3%                      at most 2.75%
register skew                               within 41.6 ps                  within 41.6 ps, every macro
                                                                            item of the clock check met
standard-cell leakage at SS                 224.0 uW                        at most 2.1's 185.1 uW
==========================================  ==============================  ==============================

Release 3.2 also reports against 3.1 and 4.0 its hold cells and their power, its SLVT count and each
rail's drop at 1 and 1.25 times the peak with its worst place.

Status
------

The RTL is frozen as of commit 8582061. Later RTL changes need a reason from a report, a review
or a failing test, and are made so that the frozen design still rebuilds. The leaves' third
next-tile register was added after the freeze, because the bench's workload run failed on blocky
tiles (*Design review*, case F2). It adds 362 cells to the synthesis (49,660), and the first
floorplan's utilisation within the frozen outline is 53.39% (``make check-floorplan``).

Release 1.1 adds the REVISION register to the routed 1.0 layout by a metal-only change. Its RTL
change is one case of the ring node's read multiplexer, kept as a patch in ``eco/`` beside the
frozen RTL, so that ``make`` rebuilds release 1.0 from the frozen RTL and then applies the change.

Release 2.0 is the 1.2 GHz grade. Its RTL is the frozen RTL with the patch of release 1.1 and the
grade's own patch in ``grade/`` (the eight revision inverters and base revision 2), synthesised at
833 ps and laid out again inside the frozen outline and the pins of 1.1. Its synthesis has 46,287
cells, and the first floorplan's utilisation is 52.69%.

The die is frozen at 381.510 x 127.170 um, with the core at (2.160, 2.160) to (379.350, 125.010),
377.190 x 122.850 um. It follows from the synthesis of the frozen RTL: 8,032.8 um² of standard
cells after the scan swap and 16,566.5 um² of macros over 46,338 um² of core is 53.09%, at 3:1
with the long side east-west.
