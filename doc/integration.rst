Tarim-SPU integration notes
===========================

The NPU places four Tarim-SPU units, one per sparse-convolution cluster. Each sits in the channel
between its cluster's gather unit to the north and its convolution array to the south, and the
four are joined on the west edge by the register ring. Ports, registers and bounds are specified
in *Tarim-SPU interface*.

Hand-off views
--------------

``make views`` builds every view into ``build/spu`` from the routed database. The timing models are
written one mode and one corner to a session, from the extracted parasitics and without port
drivers, so that no corner's delays and no driver on ``clk`` enter another model's arcs.

=======  ============================================  =====================================================
View     File                                          Content
=======  ============================================  =====================================================
GDS      ``5_final.gds``                               layout with the cells' and macros' layouts merged
LEF      ``5_final.lef``                               abstract for the chip's floorplan
Liberty  ``spu_func_ss.lib``, ``spu_func_ff.lib``      timing model, functional mode, SS 0.63 V 100 C and FF
Liberty  ``spu_shift_ss.lib``, ``spu_shift_ff.lib``    timing model, scan shift, SS and FF
netlist  ``5_final.v``                                 routed netlist with the stitched chains
SPEF     ``5_final_slow.spef``, ``5_final_fast.spef``  extracted parasitics of each RC corner
SDC      ``spu_func.sdc``, ``spu_shift.sdc``           constraints of each mode for the routed netlist
=======  ============================================  =====================================================

``make views-commit`` copies the four timing models into ``views/`` and the pin table below into these
notes, and the sign-off holds both equal to what ``make views`` builds. The copies must be
refreshed whenever the database is rebuilt.

- The abstract blocks every layer from M1 to M9 over the whole die, so the chip routes over none of
  them. Signal pins sit on the die edge under the obstruction, and the supply pins are the block's
  61 VDD and 61 VSS straps on M9, where the bumps land. The M8 mesh is inside the obstruction.
- The models' setup and hold arcs include the block's 5% OCV derates. Their clock-to-output arcs do
  not, and take the chip's own cell derate like any other cell.
- Each SDC is the mode as the sign-off reads it, with drivers, loads and derates. Port delays are
  referred to the clock pin of the register nearest the mean clock arrival at both corners, so the
  SDCs apply to the routed netlist and its parasitics only, and not to the models.

``make check-lef`` holds the abstract to the pin sides of *Tarim-SPU interface*, the pin layers of
the flow's settings, a supply pin on every M9 strap of the routed DEF and an obstruction over M1 to
M7. ``make check-views`` times a small top (``tests/cases/spu_wrapper.v``), in which registers drive
and take 33 ports of all five groups, once with the abstract and the models and once with the routed
netlist and its SPEF, in both modes at both corners, and fails where a slack differs by more than 5
ps. On the database of run 08 the largest difference was 3.1 ps. The models gave up to 1.9 ps more
setup slack and up to 2.2 ps more hold slack than flat timing, so we recommend 3 ps of margin on
both at the chip, or flat timing. None of the compared paths passes an SRAM. Paths through the SRAMs
rest on their typical-only views, derated by 10% at both corners, and every figure that rests on
them is an estimate.

Pins
----

Positions are pin centres in um from the block's lower-left corner, x on the north and south edges
and y on the west edge. North and south pins are on M5 and M7, west pins on M4 and M6. The table is
generated from the abstract by ``flow/pin_table.py``.

.. include:: pin_table.rst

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

Port budgets
------------

Each budget is the neighbour's share of the period at the port, taken from the specification's
port delays. It is referred to the mean clock arrival at the block's port registers, not to the
``clk`` pin, so the block's own tree costs the neighbour nothing. On the database of run 08 that
arrival lies 244.2 ps (SS) and 147.1 ps (FF) after the ``clk`` pin, and 79.4 ps and 48.0 ps after
the ``ring_clk`` pin, by ``make check-clocks``. The chip's tree must therefore reach the block's clock
pins that much earlier than the neighbours' registers. The timing models carry these latencies in
their arcs. Both sides take the minimum external delay as 0 for hold.

=================================  ========  ==========================================
Ports                              Budget    Neighbour
=================================  ========  ==========================================
``vox_*``, both directions         356 ps    gather unit
``par_*``, ``map_*``, both         445 ps    convolution array
``ring_*``                         1.6 ns    ring master, or the unit before or after
``rst_n``, ``scan_*``              444.5 ps  reset and test logic
every port in scan shift           5.0 ns    tester
=================================  ========  ==========================================

The time that each budget leaves inside the block is derived in *Tarim-SPU specification*, section
"Port budgets".

Scan
----

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``, with 12,532 flops in all (the
chain report of the database of run 08).

=====  ======  ============================================================
Chain  Flops   Content
=====  ======  ============================================================
0      1,567   core flops
1, 2   1,566   core flops
3      1,567   core flops
4, 5   1,566   core flops
6      1,567   core flops
7      1,567   281 ``ring_clk`` flops, the lockup latch, then 1,286 ``clk`` flops
=====  ======  ============================================================

Every scan flop has only an inverted output, so a bit leaves a chain of odd length (0, 3, 6 and
7) inverted and one of even length as it entered. Synchroniser flops are on no chain, and the
stitched netlist carries the order.

The shift procedure is as follows:

- Hold ``rst_n`` and ``ring_rst_n`` high (inactive) throughout.
- Set ``scan_en`` to 1. It is also the test enable of every clock gate, and it must be 0 in
  functional operation.
- Drive ``clk`` and ``ring_clk`` from one tester clock, in phase, at 10 ns (100 MHz), and shift
  1,567 cycles to load or unload every chain.

The ``ring_clk`` tree reaches its flops about 165 ps before the ``clk`` tree reaches its own at SS.
Chain 7 therefore hands over through a DLLx1 lockup latch (``scan_lockup_7``) on ``ring_clk``, which
is open while that clock is low. It holds the last ring bit while ``ring_clk`` is high, so the first
``clk`` flop still takes the previous bit, and the chain shifts one bit a cycle like the others.
The shift mode times this handover for setup and hold.

Register ring
-------------

The ring runs from the host's ring master into unit 0's ``ring_in``, from each unit's ``ring_out``
to the next unit's ``ring_in``, and from unit 3's ``ring_out`` back to the master. Unit k answers
to hop count k, so the units need no identity pins. A packet returns four ring cycles after it
left, plus the wiring between units. The master must send nothing while any unit's ring is in
reset, and may start four ring cycles after the last ring reset is released.

Power hookup
------------

Supply reaches the block only from the C4 bumps above it, at the package team's fixed sites on the
50 um grid, landing on the block's own M9. The block has no supply pins on its edges, and the chip
connects no grid of its own to it. The block's IR budget is the whole 3% at 1.25 times peak power,
because no chip-level grid stands between the bumps and the block. A chip grid added in between
would have to take its share from that budget.
