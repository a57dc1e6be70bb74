Floorplan notes
===============

The block is laid out along its data flow, from west to east: a narrow strip for the ring node,
the clock-domain crossings, the counters and the scan ports; the low feature column for channels
0 to 31; the centre with key generation, the run sorter, the merge tree, the gather control and
the map; and the high feature column for channels 32 to 63. Voxels enter on the north edge,
parents and map records leave on the south edge, and each half of the feature buses stays over
the column that stores and reduces it. The scripts find every macro by its master and its RTL
instance path and derive every position below from the core outline, so the figures follow the
netlist. The outline was frozen with the RTL, and the floorplan script now takes the frozen die
from its settings and reports the utilisation that results.

All coordinates are in micrometres from the die's lower-left corner. The figures are those of the
synthesis of the frozen RTL (12,546 flops, 8,032.8 um² of standard cells after the scan swap).

Outline
-------

The core holds the standard cells of the synthesised, scan-swapped netlist and the 12 macros at
53% utilisation. Each plain flop is counted at the area of its scan twin, because the swap follows
the floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, scan-swapped
     - 8,032.8 um²
   * - macros (4 x 2,793.0, 2 x 702.2, 2 x 351.1, 2 x 1,556.1, 2 x 87.8)
     - 16,566.5 um²
   * - core area at 53%
     - 46,414 um², built as 46,338 um² (53.09%)
   * - die
     - 381.510 x 127.170, exactly 3 to 1, frozen with the RTL
   * - core
     - (2.160, 2.160) to (379.350, 125.010), 455 rows of 6,985 sites

The die height h follows from (3h - 2m)(h - 2m) = core area with the margin m, and is then
rounded to whole rows. The margin of 2.16 um on every side is a whole number of rows (8) and of
M4 tracks (45), so a macro flush with the south core edge has its pins on M4 tracks, and cells
keep their rails clear of the neighbouring blocks.

Macros
------

Every macro has its pins on M4 along one edge, so only R0 and MY are used, which keep that edge
vertical. A macro is either flush with a core edge or at least 14 um from it, and two macros
either abut or stand at least 14 um apart, so that no row beside a macro is too short for a tap.
Macros hanging from the north edge are placed at the highest y on the 48 nm M4 track grid, which
leaves them 6 nm below the core edge.

.. list-table::
   :header-rows: 1

   * - Role
     - Instance
     - Master
     - x, y
     - Orientation
   * - slot 0, low half
     - ``u_feature_slots.u_slot0_low``
     - fakeram7_256x256
     - 18.360, 40.992
     - MY
   * - slot 1, low half
     - ``u_feature_slots.u_slot1_low``
     - fakeram7_256x256
     - 92.110, 40.992
     - R0
   * - slot 1, high half
     - ``u_feature_slots.u_slot1_high``
     - fakeram7_256x256
     - 272.350, 40.992
     - MY
   * - slot 0, high half
     - ``u_feature_slots.u_slot0_high``
     - fakeram7_256x256
     - 346.100, 40.992
     - R0
   * - output buffer, low features
     - ``u_parent_output.u_feature_low``
     - fakeram7_64x256
     - 140.480, 2.160
     - R0
   * - output buffer, high features
     - ``u_parent_output.u_feature_high``
     - fakeram7_64x256
     - 223.980, 2.160
     - MY
   * - map store 0
     - ``u_map_output.g_store[0].u_store``
     - fakeram7_256x32
     - 173.730, 2.160
     - MY
   * - map store 1
     - ``u_map_output.g_store[1].u_store``
     - fakeram7_256x32
     - 215.620, 2.160
     - R0
   * - output buffer, records
     - ``u_parent_output.u_record_low``
     - fakeram7_64x28
     - 173.730, 44.256
     - MY
   * - output buffer, records
     - ``u_parent_output.u_record_high``
     - fakeram7_64x28
     - 209.350, 44.256
     - R0
   * - key store 0
     - ``u_sort.g_store[0].u_store``
     - fakeram_256x64
     - 167.015, 82.992
     - MY
   * - key store 1
     - ``u_sort.g_store[1].u_store``
     - fakeram_256x64
     - 213.975, 82.992
     - R0

The positions are derived as follows, with the core from x\ :sub:`L` = 2.16 to
x\ :sub:`R` = 379.35.

- Low column. Slot 0 stands at x\ :sub:`L` plus the 16.2 um west strip, slot 1 one macro width
  (33.25) and the 40.5 um channel further east. The west macro is mirrored, so both pin edges
  face the channel.
- High column. The mirror image: slot 0 flush with x\ :sub:`R`, slot 1 one channel and one macro
  width to the west of it.
- Centre. It runs from the low column's east edge (125.36) to the high column's west edge
  (272.35), with its middle at 198.855.
- Output buffers. They stand on the south edge, 15.12 um east and west of the two columns, with
  their pins toward the column whose half they hold. They are 46.8 um tall and the slot macros
  end 40.99 um above the die's south edge, so they cannot stand under the columns.
- Map stores. They abut the backs of the output buffers, pins facing each other across the
  south middle, under the ``par_`` and ``map_`` pins.
- Record macros. They sit on top of the map stores, two M4 pitches (0.096 um) clear of them so that
  the two macros' M4 shapes keep their spacing, and aligned with the stores' backs, so their pins
  face the same middle channel, which keeps parent key, mask and last next to the map logic and
  the south middle pins.
- Key stores. They hang from the north edge on both sides of the centre's middle, pins facing each
  other across a 30.24 um channel that holds the refill logic and the leaves' heads.

Channels
--------

.. list-table::
   :header-rows: 1

   * - Channel
     - From, to
     - Width
     - Reason
   * - west strip
     - 2.16, 18.36
     - 16.20
     - about 750 flops of ring node, crossings and counters; at least 14 um for taps
   * - low column channel
     - 51.61, 92.11
     - 40.50
     - write pipeline and reduce registers of one half, two hold bands of 4.42 and two halos
   * - high column channel
     - 305.60, 346.10
     - 40.50
     - as the low column
   * - column to output buffer
     - 125.36, 140.48 and 257.23, 272.35
     - 15.12
     - taps in the rows beside both macros, and routing from the buffer's top pins
   * - key channel
     - 183.735, 213.975
     - 30.24
     - refill logic between the two stores; two halos and two hold bands of 2.42
   * - key store to slot macro
     - 125.36, 167.015
     - 41.66
     - leaves, merge tree and sorter
   * - map channel
     - 182.09, 215.62
     - 33.53
     - map read-out and ``par_`` record logic, 20.99 between the record macros
   * - band under the columns
     - 2.16, 40.992
     - 38.83
     - output stages and the ``par_feat`` registers along the south edge

Keep-outs
---------

- Rows are cut back 2 um around every macro, so no cell stands against a macro edge.
- In front of every macro's input pins a band is held to 50% cell density during global
  placement and repair, to leave room for five hold buffers (BUFx2, 0.073 um²) for each input at
  every corner. Its depth is inputs x 5 x 0.073 / (pin span x 0.5): 4.42 um for a 256x256
  slot (267 inputs over 43.7 um), 7.13 um for a 64x256 buffer, 7.54 um for a 64x28 record
  macro, 2.42 um for a key store and 1.32 um for a map store. The bands are removed before
  legalisation, because the legaliser takes the taps under them for faults; the cells have
  already been spread by then.

Pins
----

North and south pins are on the vertical layers M5 and M7, west pins on the horizontal layers
M4 and M6. The pin placer orders each feature bus within its range and places the others for
the shortest wires.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x range
     - Count
   * - ``vox_feat[255:0]``
     - north
     - 18.36 to 125.36, over the low column
     - 256
   * - ``vox_feat[511:256]``
     - north
     - 270.73 to 377.73, over the high column
     - 256
   * - ``clk``, ``rst_n``, ``vox_valid``, ``vox_ready``, ``vox_last``, ``vox_coord``
     - north
     - 168.045 to 228.045, the centre's middle
     - 37
   * - ``par_feat[255:0]``
     - south
     - 18.36 to 125.36, under the low column
     - 256
   * - ``par_feat[511:256]``
     - south
     - 270.73 to 377.73, under the high column
     - 256
   * - ``par_valid``, ``par_ready``, ``par_last``, ``par_coord``, ``par_mask``, ``map_*``
     - south
     - 168.045 to 228.045
     - 78
   * - ``ring_*``, ``scan_*``
     - west
     - whole edge, 3 um clear of the corners
     - 53

The clock enters between the two columns, next to the key generation that it serves first.

Power grid
----------

Supply comes only from C4 bumps on a 50 um grid, the first site at (25, 25), VDD where the
column and row indices sum to an even number. A bump feeds the block only if its 16 um landing
lies wholly inside the die, which on this outline leaves two rows (y = 25 and 75) of seven
columns (x = 25 to 325): VDD at (25, 25), (125, 25), (225, 25), (325, 25), (75, 75), (175, 75)
and (275, 75), VSS at the other seven sites. The north 43 um of the die has no bump above it,
so the drop is worst in the upper centre, where the sorter and the leaves draw most.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a VDD-VSS pair
     - Share of signal tracks
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
     - none beyond the cells'
   * - M5
     - vertical straps, joined to the rails and to the macros' M4 supply pins
     - 0.216
     - 2.688
     - 21%
   * - M6
     - horizontal straps
     - 0.544
     - 5.376
     - 24%
   * - M7
     - vertical straps
     - 0.544
     - 5.376
     - 24%
   * - M8
     - horizontal mesh, no signals
     - 2.000
     - 6.200
     - none
   * - M9
     - vertical mesh under the bumps, no signals
     - 2.000
     - 6.200
     - none

VDD and VSS straps alternate at half the pitch. On M5 to M7 the strap centres sit on routing
tracks. M8 and M9 run at the deck's widest wire (2 um) with 1.1 um between wires, 0.1 um more
than the deck asks for long wires. Vias between M6 and M7 and between M7 and M8 are cut at a
0.078 um pitch and those between M8 and M9 at 0.114 um, because the default arrays break the
deck's via spacing. The macros join the grid only through M5: every M5 strap that crosses a
macro drops vias onto its M4 VDD and VSS stripes.

The limit is 2.4% of the supply at the measured peak power. The grid was first sized with the drop
judged at the typical corner, where each rail may drop 16.8 mV at 0.70 V. We size for 150 mW, the
upper end of the first estimate, with the SRAMs' 44 mW included, and check the grid after placement
with the bumps' feed points as sources, the macros at their own power and the cells sharing the
rest by area.
Stock-like straps (M5 0.216 at 5.376, M6 0.288 at 5.376, M7 0.544 at 10.752, M8 and M9 1.5 at 5)
dropped 16.0 mV on VDD, nearly all the budget. Halving the M5 pitch gained 2 to 3 mV, doubling M7
about 2.5 mV, the wider M6 about 1 mV and the widest M8 and M9 1 to 1.5 mV.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at 150 mW and 0.70 V
     - Share of the limit
   * - VDD
     - 11.5 mV (1.64%)
     - 68%
   * - VSS
     - 9.5 mV (1.35%)
     - 57%

The specification states its targets at SS, so the drop is now judged there: 15.1 mV a rail at
0.63 V. The macros' power is fixed in mW, so their current rises by 0.70 / 0.63 and their share of
the drop by about (0.70 / 0.63)^2, a quarter, against the typical corner. The flow's own estimate
after placement, at 150 mW and 0.63 V, drops 12.7 mV on VDD (2.01%). The routed block at sign-off
(run 11) draws 107.5 mW at SS and drops 13.8 mV on VDD and 14.2 mV on VSS, 91% and 94% of the
limit, both worst at the supply pin of the east output record macro. The headroom is therefore
about 6%, or some 115 mW with the same split of power, and 1.25 times peak stays under 3% with
2.81%. That figure counts the macros' Liberty power (38.6 mW) on top of their stated figures
(44 mW), so it is conservative by that share (*Tarim-SPU integration notes*, section "Power and
IR").

The straps take a fifth to a quarter of the M5 to M7 tracks, which the 512-bit buses share. The
feature pins need 256 vertical wires over each 107 um column, against about 3,000 free M5 and M7
tracks there, and the read and write data leave the macros on M4 inside the channels. After the
first placement the global route used 19% of M4, 5% of M5, 12% of M6 and 7% of M7, with no
overflow. The fullest gcell, at 99%, lies at the south-east corner of the low column, where the
read data turn toward the reducer and the output buffer.

Feed points
-----------

The sign-off sources are the M9 straps of each bump's net whose centres lie under its landing,
taken at four heights, 6 and 2 um above and below the bump's centre. There are 16 VDD and 20 VSS
strap crossings. The floorplan writes them, with the drop analysis's source files, into the build
folder; ``flow/power_sources.toml`` holds the copy for sign-off and must be refreshed whenever
the outline changes.

Scan
----

After the floorplan every plain flop becomes its SDFH twin in the same threshold flavour. The
twin has only QN, like the plain flop, so the function is unchanged and each chain inverts once a
flop. The stages of the six synchronisers (instances of ``spu_sync_bit`` and ``spu_reset_sync``,
14 flops) stay plain and on no chain; they are found by the names of their first stages. No scan
flop has an asynchronous reset, and a flop without a twin stops the flow.

Eight chains are stitched after a first global placement.

- Every chain holds 1,566 or 1,567 flops.
- The 281 flops on ``ring_clk`` lead the chain on ``scan_in[7]`` and ``scan_out[7]``, always that
  one, and hand over to its core flops through a DLLx1 lockup latch clocked by ``ring_clk``,
  which is open while that clock is low.
- Each chain takes a horizontal band of the core, runs east along the band's upper half and back
  west along the lower half, in columns 5.4 um wide, so both ends lie near its scan ports on the
  west edge. The other bands and port pairs are matched from the bottom up.
- After the clock tree each chain keeps its flops and its two ends, and its other core flops are
  taken leaf by leaf of the tree: leaves above the band's middle eastward, those below westward,
  each leaf's flops in 5.4 um columns. A shift then crosses between leaves 660 times in all
  instead of 6,733, and only those hops need hold buffers (``flow/scan_reorder.tcl``).
- The chain ends replace the RTL's ties on ``scan_out``.
- ``scan_en`` reaches the flops through two levels of BUFx4, at most 24 loads each, every buffer
  at the centre of its cluster: 523 leaf and 22 trunk buffers.

The layout times ``scan_en`` for hold only. It switches between shift cycles, which sign-off
times in the shift mode at 10 ns, and at the core period its paths only drew repairs onto the
enable tree.

The chain order is written to the reports as port, position and register, for the scan shift
simulation. The clock tree stage writes it again after the reordering.

Spare cells
-----------

After global placement, 52 spare groups stand on a grid of 20 columns and 5 rows over the core,
where a grid point lies at least 3 um clear of every macro. Each group is two INVx2, a NAND2x1,
a NOR2x1, a BUFx2 and a DFFHQNx1, all RVT, with a TIELOx1 of its own that ties every input low,
and every output open: 312 cells and 52 tie cells. An ECO script finds them by name, as
``spare_<row>_<column>_<kind>`` with the kinds ``inverter``, ``inverter_second``, ``nand``,
``nor``, ``buffer`` and ``flop``, and the tie as ``spare_<row>_<column>_tie``. The gates and ties
are dont_touch, so repair leaves them. The flop is not, because the tree builder stops on a
dont_touch register, and its clock pin is tied low like its other inputs. From south to north
the rows hold 14, 6, 12, 10 and 10 groups; the grid points over the slot macros of both feature
columns and over the other macros are left out. The legaliser moves each group to the nearest free
sites, so the cells of a group lie within a few rows of each other.

Placement
---------

Global placement runs at a target density of 0.62, first by wire length alone for stitching,
then timing-driven from that placement. Tie cells get one load each. Repair uses LVT and RVT
only, because the stages after the clock tree spend the SLVT share that the limit allows. Signal
routing is limited to M2 to M7, clock routing to M4 to M7, and M8 and M9 carry supplies only.

The script ``checks/floorplan_check.tcl`` holds the placed block and the settings to these rules:
the first floorplan's utilisation, the outline, the macros' orientations, gaps and halos, the
hold bands' density, the pin sides and ranges, the chains (count, balance, coverage, clock
domains, lockup latch, synchroniser stages) and the routing layers.

1.2 GHz grade
-------------

The grade at 833 ps (release 2.0) is laid out by the same scripts with its own settings
(``flow/settings_1g2.tcl``), which change only what follows.

- Outline and pins are those of release 1.1. The pin placer would place the grade's pins for its
  own netlist, so the floorplan copies all 1,192 signal pins, layer, box and position, from the
  release's floorplan DEF instead, and sign-off's ``frozen`` check holds them to the routed DEF of
  1.1. The pin table is unchanged.
- The synthesis at 833 ps has 7,846.7 um² of standard cells after the scan swap, so the first
  floorplan's utilisation in the frozen core is 52.69%, against 53.39% for the release. The
  floorplan check holds it to the same targets.
- The macros stand where the release has them. Moving the record macros to suit the straps left
  slivers of 0.77 and 1.25 um between them and the output buffers, which the floorplan check fails
  (run 19).
- The grid adds M5 straps over the middle of each record macro, because sign-off draws a macro's
  current from the middle of its M4 supply stripes. A net whose nearest core strap lies more than
  0.336 um from the middle gets a strap there, running the core's height. The grid generator drops
  a strap that comes within 0.48 um, centre to centre, of a strap of another command, so a lone
  strap takes the free track nearest the middle, and where both nets need one they stand as a pair
  0.336 um apart at the middle of the gap between two core straps. The west record macro gets a VSS
  strap at x = 180.684 (its VDD core strap is 0.119 um from its middle) and the east one a pair, VSS
  at 216.636 and VDD at 216.972, 0.03 and 0.31 um from its middle.
- The drop estimate after placement takes each macro at its stated figure at 833 ps plus its
  Liberty power, and the block at 126 mW.
- Beyond the 52 groups of the grid, 14 spare groups stand around the middle of the cells of the ring
  node (four, 6 um apart in each direction) and of the ingest, the refill arbiter, the gather
  control, the parent output and the map output (two each, 6 um east and west). A group whose point
  falls on a macro moves to the nearest free point. They are named ``spare_<unit>_<index>``, with
  the units ``ring``, ``ingest``, ``refill``, ``gather``, ``parent`` and ``map``.

Compact derivative
------------------

Release 3.0 is release 2.1 laid out again from synthesis for a smaller place in the NPU floorplan.
Function, clock, ports, pin sides and pin order, limits and margins are 2.1's. The outline, pin
positions, macro placement, power grid and bump sites are its own, from the same scripts with the
settings in ``flow/settings_1g2_compact.tcl``, which are read after 2.1's and change only what
follows. The die area may not exceed 40,000 um², which sign-off holds as a goal.

Outline
~~~~~~~

The outline is the largest 3:1 die of whole rows within the area goal: the goal allows a height
of at most 115.47 um, which gives 411 rows. Derived as the release's was, from 2.1's synthesised
cells after the scan swap and the macros at 64%, the outline would have 412 rows and exceed the
goal by 62 um². The 411 rows that the goal allows give 64.41%, so 3.0's target is 64%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, scan-swapped (2.1's floorplan; 3.0's own synthesis)
     - 7,845.7 um²; 7,859.3 um²
   * - macros
     - 16,566.5 um²
   * - core area at 64%
     - 38,144 um²
   * - die from (3h - 2m)(h - 2m) = core area, whole rows
     - 412 rows, 346.680 x 115.560 um, 40,062 um², over the goal
   * - die, one row fewer
     - 411 rows, 345.870 x 115.290 um, 39,875 um², exactly 3 to 1
   * - core
     - (2.160, 2.160) to (343.710, 113.130), 411 rows of 6,325 sites, 37,901.8 um²
   * - starting utilisation
     - 64.41% with 2.1's cells, 64.44% with 3.0's

The margin stays 2.16 um on every side. The specification's starting utilisation of 53% cannot
hold in this outline, which would need a core of 46,086 um² at 53%, so 3.0's target is 64%
(specification, section "Release 3.0"). The floorplan check holds 3.0's first floorplan to 64%
within half a point, its aspect ratio and every other rule of the release.

What moves
~~~~~~~~~~

The core is 35.64 um narrower and 11.88 um lower than 2.1's. On 2.1's die the slot columns stand
147 um apart, and the south row between them (two output buffers 15.12 um off the columns, two map
stores, the record macros above them) uses nearly all of it. 2.1's placement shows where the room
is needed. Its centre holds 5,717 of the 8,251 um² of placed standard cells (69%: the leaves, the
sorter, the merge tree and the repair around them) at 45% of its 12,663 um² of free core, while
each 40.5 um column channel holds about 500 um² (the ingest buffer's half, the write data
registers and the reduce column) at about 10% of its area.

So the centre keeps its width, 146.99 um, and every macro in it keeps its place relative to the
centre's west edge, and the two column channels give up the 35.64 um, from 40.50 to 22.68 um each.
The centre loses only the die's height, which leaves it 10,917 um² of free core, 52% of it filled
at 2.1's cells. The band under the columns becomes 26.93 um deep instead of 38.83 um.

A channel of 22.68 um keeps two halos of 2 um and two hold bands of 4.42 um (the flow sizes a band
from the span of the macro's input pins), which leaves 9.84 um for cells plus the bands at half
density, about 1,200 um² beside each column's slot macros for its 500 um² of cells.

We also tried keeping the column channels and moving the map stores to the north edge against the
key stores' backs, with the record macros on top of the buffers (run 31, layout A). That centre of 111.35 um
left 6,962 um² of free core for 5,717 um² of cells, and placement put the sorter in the low column
channel and part of the leaves and the merge tree in the high one, more than 150 um apart. The
refill paths to the key stores missed by 20.9 ps at placement.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Role
     - Master
     - x, y
     - Orientation
     - Against 2.1
   * - slot 0, low half
     - fakeram7_256x256
     - 18.360, 29.088
     - MY
     - same x
   * - slot 1, low half
     - fakeram7_256x256
     - 74.290, 29.088
     - R0
     - 17.82 um west
   * - slot 1, high half
     - fakeram7_256x256
     - 254.530, 29.088
     - MY
     - 17.82 um west
   * - slot 0, high half
     - fakeram7_256x256
     - 310.460, 29.088
     - R0
     - 35.64 um west
   * - output buffer, low features
     - fakeram7_64x256
     - 122.660, 2.160
     - R0
     - 17.82 um west
   * - output buffer, high features
     - fakeram7_64x256
     - 206.160, 2.160
     - MY
     - 17.82 um west
   * - map store 0
     - fakeram7_256x32
     - 155.910, 2.160
     - MY
     - 17.82 um west
   * - map store 1
     - fakeram7_256x32
     - 197.800, 2.160
     - R0
     - 17.82 um west
   * - output buffer, records
     - fakeram7_64x28
     - 155.910, 44.256
     - MY
     - 17.82 um west
   * - output buffer, records
     - fakeram7_64x28
     - 191.530, 44.256
     - R0
     - 17.82 um west
   * - key store 0
     - fakeram_256x64
     - 149.195, 71.088
     - MY
     - 17.82 um west
   * - key store 1
     - fakeram_256x64
     - 196.155, 71.088
     - R0
     - 17.82 um west

Every macro that hangs from the north edge moves down by 11.904 um with it, to the highest y on
the M4 track grid, which now leaves it 42 nm below the core edge (18 nm on 2.1), less than one M4
pitch. The spacing and tap rules are those of the release: a macro is flush with the
core edge or at least 14 um from it, two macros abut (the record macros stand 0.096 um above the
map stores) or stand at least 14 um apart, and the halos and hold bands are unchanged.

.. list-table::
   :header-rows: 1

   * - Channel
     - From, to
     - Width
     - On 2.1
   * - west strip
     - 2.16, 18.36
     - 16.20
     - 16.20
   * - low column channel
     - 51.61, 74.29
     - 22.68
     - 40.50
   * - high column channel
     - 287.78, 310.46
     - 22.68
     - 40.50
   * - column to output buffer
     - 107.54, 122.66 and 239.41, 254.53
     - 15.12
     - 15.12
   * - key channel
     - 165.915, 196.155
     - 30.24
     - 30.24
   * - key store to slot macro
     - 107.54, 149.195
     - 41.655
     - 41.655
   * - between record macros and key stores
     - 50.256, 71.088 in y
     - 20.83
     - 32.74
   * - band under the columns
     - 2.16, 29.088 in y
     - 26.93
     - 38.83

Tracks
~~~~~~

The 512-bit buses cross three kinds of channel. Straps leave about 79% of the M5 tracks and 76% of
the M6 and M7 tracks. M4 carries no strap, but the via stacks from the rails to every M5 strap cut
it every 1.344 um along the rows.

- Column channel, vertical. Each half of ``vox_feat`` (256 bits) comes down from the north pins
  over the channel to the write registers, and the read data of both slots (2 x 256) leave the
  macros on M4 into it, and the reduced features (256) leave it southward. At 22.68 um the channel
  has 472 M5 and 354 M7 tracks, about 640 of them free, against 512 wires where both buses cross
  the same cut (80%; 45% of about 1,150 free tracks on 2.1's channel). The pins of both slot
  macros run along the channel's whole height, so the write data fan out and the read data gather
  over 84 um, and no single cut needs all 512 on M5 and M7.
- Band under a column, horizontal. The reduced features (256) run from the channel to the output
  buffer's pins, and the buffer's read data (256) back to the ``par_feat`` pins under the column.
  The macros block M1 to M4 only, so both may cross the slot macro on M6 as well as the band's
  M4. The band has 561 M4 tracks and about 320 free M6 tracks below the slot macro, and the slot
  macro's 84 um give about 1,000 free M6 tracks more.
- Column to output buffer, vertical. The buffer's 265 inputs and 256 outputs leave its west edge on
  M4 into 15.12 um, as on 2.1.

After the first placement of the kept floorplan the global route used 23% of M4, 7% of M5, 14% of
M6 and 8% of M7, with 0.6% of the die above what detailed routing can fill (run 31, layout B at
0.70), most of it at the south-west corner of the high column's inner slot macro, the macro's back,
where the reduced features turn north to the output buffer's pins. On the routing stage's global
route 0.0% of the die lay above what detailed routing can fill (fullest gcell 102%), and detailed
routing left no violation (run 32).

Pins
~~~~

Every port keeps its edge, its layer and its place in 2.1's order. The pins are taken from the
release's floorplan, which 2.1 copies, and the slot macros' edges cut both floorplans into the
same spans. The pins over a span move with the span's middle by a whole number of 0.192 um, where
the M5 and M7 tracks meet again, so their shapes, layers and spacing stay those of 2.1, and a span's
pins stay inside it wherever they fit.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Moved
     - x range
   * - ``vox_feat[255:0]``
     - north
     - low column channel
     - -8.832
     - 49.932 to 74.412
   * - ``vox_feat[511:256]``
     - north
     - high column channel
     - -26.688
     - 287.340 to 311.820
   * - ``clk``, ``rst_n``, ``vox_*`` stream, ``vox_coord``
     - north
     - centre
     - -17.856
     - 151.020 to 161.580
   * - ``par_feat[255:0]``
     - south
     - slot 1, low half
     - -17.856
     - 82.956 to 107.436
   * - ``par_feat[511:256]``
     - south
     - slot 1, high half
     - -17.664
     - 254.700 to 279.180
   * - ``par_*`` stream and ``map_*``
     - south
     - centre
     - -17.856
     - 151.020 to 194.028
   * - ``ring_*``, ``scan_*``
     - west
     - whole edge
     - scaled
     - 3.04 to 112.14 in y

The feature groups keep 2.1's pitch, 0.096 um between pins on one layer with M5 and M7
interleaved, 256 pins in 24.48 um. Each ``vox_feat`` group is 1.8 um wider than its channel and
overhangs the slot macros (1.68 and 0.12 um on the low column, 0.44 and 1.36 um on the high one),
which block no layer above M4. The 53 west pins are spread over 109.1 um instead of 121.0 um, 2.1
um apart on average, each on the nearest free track of its layer at or after the one before.
3.0's sign-off holds each port to its edge and to 2.1's order against 2.1's routed DEF, and the
floorplan check holds the feature groups over their columns and the others over the centre.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The package rule gives the same feeding bumps as on 2.1: a bump feeds the block only if its 16 um
landing lies wholly inside the die, which again leaves the rows at y = 25 and 75 and the columns at
x = 25 to 325. The sites at x = 375 and y = 125 lie wholly off the die. The 14 bumps, their nets and
their 16 VDD and 20 VSS strap crossings are those of 2.1 (``doc/bump_table_1g2_compact.rst``).
The north 32.3 um of the die lies beyond the upper row's landings, against 44.2 um on 2.1.

Straps, widths and pitches per layer are 2.1's. The record macros keep their M5 straps over their
middles where a net's nearest core strap is more than 0.336 um away: the west record macro gets a
pair, VSS at x = 163.212 and VDD at 162.876, 0.013 and 0.349 um from its middle, and the east one a
VDD strap at x = 199.116, 0.271 um from its middle.

The flow's drop estimate after placement, at 126 mW with each macro at its stated figure at 833 ps
plus its Liberty power, gives VDD 1.95% and VSS 2.02% (2.1: 2.12% and 1.97%). 2.1 signed off at
2.20% and 1.94% at 110.7 mW (run 28), so VSS may end near 2.0% at sign-off, under the limit of 2.4%
and the 3% at 1.25 times peak that the specification asks for.

Scan and spares
~~~~~~~~~~~~~~~

The chains follow the release's rules on the new core: eight chains in horizontal bands of the 411
rows, the ring flops leading chain 7 through the lockup latch, and the reordering by clock tree
leaf after the tree. The spare groups follow 2.0's rule: the 20 by 5 grid over the new core, less
the points on macros, and the groups around the ring node and the control units. The ring node
stays in the west strip, and seven of the 62 groups lie within 25 um of it (run 32).

Placement
~~~~~~~~~

The centre's cells sit at about 52% of its free core, so global placement runs at a target
density of 0.70 instead of 0.62. At 0.62 the sorter spread west into the low column channel and
under its inner slot macro (269 of its 813 um²), and the worst path from the merge tree to a key
store's address missed by 3.1 ps at placement. At 0.70 the centre keeps 5,703 um² of cells, as on
2.1, and the same floorplan left 27.9 ps at placement (run 31, layout B at 0.70).

Slot banks
----------

Release 4.0 keeps 3.0's die, core, pins, bumps and grid, and stores each slot in four 256x128
macros of 16 channels (specification, section "Release 4.0, slot banks"), so 16 macros stand in the
core instead of 12. Its settings are in ``flow/settings_1g2_slot128.tcl``, read after 3.0's. The
pins are copied from 3.0's floorplan, which 3.1 kept, and sign-off holds ports, pin shapes, pin
order and outline against 3.1's routed DEF.

Arrangement
~~~~~~~~~~~

A reduce column works on 32 channels, and channels 0 to 15 never meet channels 16 to 31, so each
column splits cleanly into two halves of 16 channels. Each half reads bank b of slot 0 or slot 1,
so those two macros face each other across a channel of their own, pins inward, and the half's
read multiplexer and registers stand in that channel. The same channel takes the bank's 128 write
data bits from the ``vox_feat`` pins above it. With two such bank pairs in a column, the pin-less
backs of the inner two macros meet, and they stand back to back. From west to east a column is
therefore macro (MY), bank channel, macro (R0), macro (MY), bank channel, macro (R0), and the
high column mirrors the low one up to the core's east edge, as 3.0's columns do. Placement keeps
about half of the reduce columns' registers in the bank channels and puts the rest in the band
under the columns (540 and 488 of 1,028 in release 4.0's layout).

The channel is the narrowest that keeps taps in its rows, 14.04 um (260 sites). A pair is then
2 x 16.72 + 14.04 = 47.48 um wide and a column 94.96 um, 5.78 um wider than 3.0's column of two
256x256 macros and its 22.68 um channel. The centre gives up the 11.56 um and keeps its middle,
x = 181.035, so the key stores stay where 3.0 has them and the output buffers keep their places
relative to the centre's edges. The slot macros hang from the north edge at y = 29.088, as on 3.0.

========================  ================  ===================  ===========  ===================
Role                      Master            x, y                 Orientation  3.0
========================  ================  ===================  ===========  ===================
slot 0, bank 0            fakeram_256x128   18.360, 29.088       MY           slot 0 low, 18.360
slot 1, bank 0            fakeram_256x128   49.120, 29.088       R0
slot 0, bank 1            fakeram_256x128   65.840, 29.088       MY
slot 1, bank 1            fakeram_256x128   96.600, 29.088       R0           slot 1 low, 74.290
slot 1, bank 2            fakeram_256x128   248.750, 29.088      MY           slot 1 high, 254.530
slot 0, bank 2            fakeram_256x128   279.510, 29.088      R0
slot 1, bank 3            fakeram_256x128   296.230, 29.088      MY
slot 0, bank 3            fakeram_256x128   326.990, 29.088      R0           slot 0 high, 310.460
output buffer, low        fakeram7_64x256   128.440, 2.160       R0           122.660
output buffer, high       fakeram7_64x256   200.380, 2.160       MY           206.160
record macro, low         fakeram7_64x28    147.060, 49.056      MY           155.910, 44.256
record macro, high        fakeram7_64x28    200.380, 49.056      R0           191.530, 44.256
key store 0               fakeram_256x64    149.195, 71.088      MY           same
key store 1               fakeram_256x64    196.155, 71.088      R0           same
map store 0               fakeram7_256x32   140.835, 71.088      R0           155.910, 2.160
map store 1               fakeram7_256x32   212.875, 71.088      MY           197.800, 2.160
========================  ================  ===================  ===========  ===================

3.0's centre row on the south edge, an output buffer, a map store on its back, the two record macros
on top of the map stores, then the other map store and buffer, needs 38.69 um between the buffers'
backs for two map stores and two record macros whose pin edges face each other. With the centre
11.56 um narrower, the record macros would stand 9.43 um apart, pin edge to pin edge, where taps
need 14 um (run 38, layout A, which the floorplan check failed). So the map stores hang from the
north edge against the key stores' backs, pins toward the columns, and the record macros sit on top
of the output buffers at their backs, pins toward the middle, 0.096 um above them and 38.69 um
apart. This is the arrangement that ``map_stores north`` already describes for 3.0's scripts.

========================  =========================================  ======  ============
Channel                   From, to                                   Width   3.0
========================  =========================================  ======  ============
west strip                2.16, 18.36                                16.20   16.20
bank channels, low        35.08, 49.12 and 82.56, 96.60              14.04   22.68 (one)
bank channels, high       265.47, 279.51 and 312.95, 326.99          14.04   22.68 (one)
column to output buffer   113.32, 128.44 and 233.63, 248.75          15.12   15.12
slot macro to map store   113.32, 140.835 and 221.235, 248.75        27.515  41.655 (to key store)
between output buffers    161.69, 200.38                             38.69   33.53 (map channel)
between record macros     161.69, 200.38 in x                        38.69   20.99
record macros to stores   55.056, 71.088 in y                        16.03   20.83
band under the columns    2.16, 29.088 in y                          26.93   26.93
========================  =========================================  ======  ============

Pins and tracks
~~~~~~~~~~~~~~~

Each slot macro has 267 signal pins on M4 along its 84 um pin edge, 128 read data (y 0.05 to
36.6 from its origin), 128 write data (39.2 to 75.8), 8 address bits, the write and chip enables
and the clock, all at 0.288 um. A bank channel faces two such edges, 534 pins, against 1,046 on
3.0's column channel, where the pitch was 0.144 um. Across a bank channel's width run the bank's
128 write data bits, coming down from the ``vox_feat`` pins, and its 128 reduced bits, leaving south
for the output buffer, 256 wires against 512 in 3.0's channel. At 14.04 um the channel has about
290 M5 and 220 M7 tracks, of which straps leave about 79% and 76%, so the two buses take about 64%
of the free vertical tracks (3.0: 80%). The ``vox_feat`` pins of a column stand over the column's
inner macros (49.9 to 74.4 and 287.3 to 311.8), so the write data of each bank turn east or west by
up to 35 um over the macros, on M6, before they come down into their channel.

Keep-outs
~~~~~~~~~

The halo stays 2 um around every macro, and two macros stand back to back with no gap and no row
between them. The hold band of a slot macro is sized as before from its 139 inputs over the 44.4 um
span of its input pins, 2.28 um deep (3.0's slot macros: 4.42 um). A bank channel then has 14.04 -
2 x 2 - 2 x 2.28 = 5.48 um of rows at full density and the two bands at half.

Power grid
~~~~~~~~~~

Grid, straps, bumps and feed points are 3.0's, drawn by the same script over the new macros. The M5
to M9 straps run across the whole core and the M5 straps land on every macro's M4 supply stripes, so
each 16.72 um slot macro is crossed by six M5 straps of each net, as 3.0's 33.25 um macros were by
twelve. The 14 bumps, their nets and strap crossings are those of ``doc/bump_table_1g2_compact.rst``,
and the grid stage stops if the feed points that it writes differ from that table's source.

4.0 draws about 124 mW at the peak workload against 3.0's 111 mW (specification, section "Release
4.0, slot banks"), on the same grid. The drop estimate after placement takes the block at 137 mW,
each slot macro at 6.76 mW and every other macro at its figure of the 1.2 GHz grade. On 3.0's
arrangement of the centre (run 38, layout A) it read VDD 2.03% and VSS 1.89%, and sign-off read VDD
2.53% at the west record macro's supply pin, 15.9 mV, over the limit of 2.4% (3.0: 14.9 mV). The
worst pins are those of the record macros and the map stores, which draw about 6 mW each on 88 and
351 um², while the cells beside them read 11.2 mV.

Over these four macros each gap between two core M5 straps gets one more strap, of the net that
alternates with its neighbours, in place of the single middle straps that 3.0 gives the record
macros. Each net's M5 straps over them double, in pairs 0.672 um apart, so the farthest point of an
M4 stripe from a strap of its net comes down from 1.344 to 1.008 um, and every point has a strap of
either net within 0.34 um (run 41). The straps cross the macros only, where the M4
tracks are the macros' own and M5 carries no signal pins. The estimate then reads VDD 1.97% and VSS
1.43% with the worst pin on the east map store (12.4 mV) and the record macros at 10.7 mV (run 38,
layout D), against 12.8 mV on the record macros of layout A. Sign-off has read the record macros'
drop about 1.26 times the estimate's and the map stores' about equal to it.

Utilisation
~~~~~~~~~~~

The first floorplan holds 4.0's synthesis, 7,861.6 um² of standard cells after the scan swap, and
16,630.3 um² of macros (8 x 1,404.5 for the slot macros against 4 x 2,793.0), 64.62% of the
37,901.8 um² core (3.0: 64.44%). The floorplan check holds 4.0's first floorplan to 64.5% within half
a point. The specification's 53% would need a core of 46,210 um² at these cells and macros, which
3.0's outline does not have.

Placement
~~~~~~~~~

Placement keeps 3.0's target density of 0.70. The centre keeps 9,634 um² of free core for its
cells, against 10,917 um² on 3.0, and about 1,600 of the sorter's 7,800 cells stand in the bands
under the columns. At 0.75 (run 38, layout B) fewer cells left the centre, but the routed setup slack
at the flow's extraction fell from +27.3 to +11.0 ps, so 0.70 stays.

Clock tree
~~~~~~~~~~

With 3.0's tree settings, leaves at 50 ps of slew, 4.0's registers spread over 43.2 ps at SS,
beyond the clock check's 41.6 ps (5% of the period). The merge nodes' gated registers, behind their
gates and a buffer each, came about 20 ps after the registers' mean, and the parent output stage's
first entry about 19 ps before it. The tree builder's own skew limit does not bind there (at 60 ps
the tree was the same), and letting the gates move one net up the tree loaded the nets above them
and spread the registers over 58 to 62 ps (run 39).

At the libraries' own slew target the tree has more levels and its registers spread over 39.3 to
40.7 ps. Its nets near the root then lie far apart in time, and the early clock of two macros
could only be taken from the root net, 31 and 50 ps ahead of its aim of 90 ps before their leaf,
which put them more than 131.6 ps ahead of the registers' mean. So 4.0 bounds that overshoot at
30 ps: a macro whose step would land further ahead stays at its leaf. The output buffer of the high
features and the west map store stay at their leaves, and the other 12 early macros keep their
clocks about 90 ps ahead. The output buffer of the high features then ends 3.0 ps after the latest
register at SS, which the clock check's rule for a macro at its leaf does not allow (run 39).

Release 3.2
-----------

Release 3.2 keeps 3.0's die, core, pins, bumps, placement density and the places of eight of its
12 macros, and takes release
3.1's function from synthesis (specification, section "Release 3.2, margin"). Its settings are in
``flow/settings_1g2_margin.tcl``, read after 3.0's. The pins are copied from 3.0's floorplan, and
sign-off holds ports, pin shapes, pin order and outline against 3.1's routed DEF. The synthesis has
46,399 cells, and the first floorplan holds 7,850.0 um² of cells after the scan swap, 64.42% of the
core, which the floorplan check holds to 3.0's 64% within half a point.

We changed only what run 41 traced to a cause. Each change below names the report that calls for it
and the figure that it is expected to move.

Centre arrangement
~~~~~~~~~~~~~~~~~~

On 3.1 each map store stands under a record macro in the south of the centre, so four macros that
each draw 6.03 mW at sign-off (2.67 mW stated at 833 ps and 3.36 mW of Liberty clock and leakage
power) sit within 30 um, and the cells beside the record macros read 9.84 mV on VDD at
sign-off. As on 4.0, the map stores hang from the north edge against the key stores' backs and the
record macros sit on the output buffers, pins toward the middle:

===============  ================  ====================  ===========
Role             Master            x, y                  Orientation
===============  ================  ====================  ===========
map store 0      fakeram7_256x32   140.835, 71.088       R0
map store 1      fakeram7_256x32   212.875, 71.088       MY
record, low      fakeram7_64x28    141.280, 49.056       MY
record, high     fakeram7_64x28    206.160, 49.056       R0
===============  ================  ====================  ===========

The slot macros, key stores and output buffers stay where 3.0 has them. In 3.0's centre the record
macros stand 50.25 um apart, so the tap rule's 14 um that failed 4.0's narrower centre is met. We
expect the cells beside the record macros to read about 1.2 mV less, as the same move gave on 4.0.

Grid
~~~~

The record macros' own share of the drop, from their supply pins along the M4 stripes to the M5
straps, was 5.0 mV on VDD and 5.9 mV on VSS on 3.1. Over the record macros and the map stores each
gap between core M5 straps gets one more strap, as on 4.0, which doubles each net's straps there in
pairs 0.672 um apart. 4.0 gave up the record macros' middle straps for them, and its VSS share stayed
at 5.5 mV. 3.2 puts a pair of both nets in the gap over each record macro's middle, VSS 0.167 and
VDD 0.503 um from the low one's middle, and fills the other gaps. A lone VSS middle strap, which
3.0's rule gives where only VSS is far from the middle, took the dense VDD strap out of that gap,
and the low record macro's own VDD share stayed at 5.3 mV (run 42, layout F). With the pair it is
4.1 mV.

The drop estimate after placement at 126 mW reads VDD 1.90% and VSS 1.43% (3.0's arrangement with
3.0's grid: 1.95% and 2.02%), with the worst pins on the map stores at the north edge (12.1 mV).
The estimate does not carry a macro's own share the way sign-off does: on 3.1 sign-off read the
record macro 1.38 times its estimate scaled to 110.9 mW. So the drop is judged at sign-off, which
reads VDD 1.97% and VSS 1.84% at 110.97 mW, both at a record macro, and 2.46% and 2.30% at 1.25 times
the peak (run 42).

Clock tree
~~~~~~~~~~

With 3.0's tree settings 3.2's registers spread over 47.0, 46.1 and 47.7 ps at SS at seeds 1 to 3
(run 41), against the clock check's 41.6 ps. The early end is the ingest unit's three gates, which
hang on the root net and hold their leaves 24 to 30 ps ahead of the mean, and the estimate after the
tree stage shows the same leaves at the ends (correlation 0.94 with the routed arrivals). 3.2 builds
the leaves at the libraries' own slew target with 4.0's bound on a macro's early clock, so that the
tree has more levels under the gates. The registers spread over 26.5 ps at SS and 19.0 ps at FF,
with every macro item of the clock check met, and the ingest gates' registers sit at the mean. The
tree has 601 buffers against 3.0's 552 and draws 0.50 mW more (run 42). The same settings at seeds
2 and 3 spread 42.7 and 30.2 ps at SS: at seed 2 the gather unit's high column gates come 20 ps
after the mean and the check fails, so the margin belongs to the shipped placement, not to the
settings (run 42).

Hold, threshold and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 41 found 3.1's 4,137 hold cells, 1,486 SLVT cells and 224.0 uW of leakage to be one placement at
the far end of the scatter of 3.0's own synthesis, so no setting changes for them. Their figures at
the three seeds of 3.2's synthesis with 3.0's settings were 2,159 to 2,535 hold cells, 580 to 827
SLVT cells and 159 to 173 uW, under 2.1's 185.1 uW. The ingest registers capture the ``vox_`` ports,
whose delays count from the registers' mean, so a tree that brings the ingest gates nearer the mean
also costs hold cells on the input paths. Release 3.2 has 4,088 hold cells, 2,200 of them on the
input paths, 764 SLVT cells and 170.4 uW; its settings at seeds 2 and 3 gave 3,781 and 3,610 hold
cells, 963 and 528 SLVT cells and 184.5 and 164.6 uW (run 42).
