Tarim-SPU integration notes
===========================

The NPU places four Tarim-SPU units, one per sparse-convolution cluster. Each sits in the channel
between its cluster's gather unit to the north and its convolution array to the south, and the
four are joined on the west edge by the register ring. Ports, registers and bounds are specified
in *Tarim-SPU interface*.

Clocks and resets
-----------------

- ``clk`` (889 ps) enters on the north edge between the two feature columns, and ``ring_clk``
  (4.0 ns) on the west edge. The two are asynchronous, and neither is divided or generated inside.
- ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time after power-up. Each is
  synchronised in its own domain and must be held low for at least four cycles of its own clock.
- At power-up both must be asserted, and ``rst_n`` must stay low until ``ring_rst_n`` has been low
  for at least four ``ring_clk`` cycles, so that the ring's handshake registers are reset before the
  core can take a stride transfer.
- Boot order is free. The first tile is keyed with the written strides when the host's STRIDE
  write completes before the unit's core reset ends. A write made later reaches the core within the
  stride propagation bound (42.7 ns), and the gather unit must not send a tile meant for the new
  strides before then. After a core reset, ``vox_ready`` stays low until the ring is out of reset
  and the core has its strides.
- A core reset drops the tile in flight. The gather unit must restart at a tile boundary, because
  the first beat after the reset is child 0 of a new tile. Records of the interrupted tile that have
  already left are not followed by ``par_last`` or ``map_last``, so the convolution array must drop
  them on the same reset.

Register ring
-------------

The ring runs from the host's ring master into unit 0's ``ring_in``, from each unit's ``ring_out``
to the next unit's ``ring_in``, and from unit 3's ``ring_out`` back to the master. Unit k answers
to hop count k, so the units need no identity pins. A packet returns four ring cycles after it
left, plus the wiring between units. The master must send nothing while any unit's ring is in
reset, and may start four ring cycles after the last ring reset is released.

Port budgets
------------

The neighbours must meet the following share of the period, referred to the mean clock arrival at
the block's port registers. Both sides take the minimum external delay as 0 for hold.

=================================  ========  ==========================================
Ports                              Budget    Neighbour
=================================  ========  ==========================================
``vox_*``, both directions         356 ps    gather unit
``par_*``, ``map_*``, both         445 ps    convolution array
``ring_*``                         1.6 ns    ring master, or the unit before or after
``rst_n``, ``scan_*``              444.5 ps  reset and test logic
every port in scan shift           5.0 ns    tester
=================================  ========  ==========================================

Scan
----

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``. In scan shift ``scan_en`` is 1,
both clocks run at 10 ns (100 MHz) and may come from one tester clock, and both resets are held
inactive. ``scan_en`` is also the test enable of every clock gate, and it must be 0 in functional
operation. Chain 7 starts with the ``ring_clk`` flops and hands over to ``clk`` flops through a
lockup latch. Synchroniser flops are on no chain. Chain lengths and order are in *Floorplan notes*,
section "Scan", and the stitched netlist carries the order.

Hand-off views
--------------

The Makefile's finish target builds every view into the build folder.

==============  ===================  ==========================================
View            File                 Content
==============  ===================  ==========================================
GDS             ``5_final.gds``      layout with the macros merged
LEF             ``5_final.lef``      abstract for the chip's floorplan
Liberty SS      ``spu_ss.lib``       timing model, SS 0.63 V 100 C
Liberty FF      ``spu_ff.lib``       timing model, FF
netlist         ``5_final.v``        routed netlist with stitched chains
SPEF            ``5_final.spef``     extracted parasitics
SDC             ``spu.sdc``          functional-mode constraints
==============  ===================  ==========================================

The kit's SRAM views are typical only. The SRAM arcs in both Liberty models carry a 10% derate, and
every figure that rests on those views (macro timing, the power and IR figures) is an estimate.

Power hookup
------------

Supply reaches the block only from the C4 bumps above it, at the package team's fixed sites on the
50 um grid, landing on the block's own M9. The block has no supply pins on its edges, and the chip
connects no grid of its own to it. The block's IR budget is the whole 3% at 1.25 times peak power,
because no chip-level grid stands between the bumps and the block. A chip grid added in between
would have to take its share from that budget.
