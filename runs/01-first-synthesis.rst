First synthesis
===============

The first synthesis of the whole RTL at 889 ps (SS, LVT first with RVT and SLVT allowed) was
counted against the 48,000-cell estimate to choose ``REDUCE_LANES``. We ran it with 64 lanes and
then with 32 (``make synth REDUCE_LANES=32``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Lanes
     - Instances
     - Flops
     - Inverters
     - SLVT
     - Estimated slack
   * - trial netlist, first full RTL
     - 64
     - 46,762
     - 13,197
     - n/a
     - n/a
     - +2 ps
   * - trial netlist, after the unit fixes
     - 64
     - 45,601
     - 12,546
     - 11,128
     - 3.9%
     - +1.9 ps
   * - same
     - 32
     - 45,152
     - n/a
     - n/a
     - n/a
     - n/a
   * - commit ea401cf (run 04)
     - 64
     - 49,310
     - 12,546
     - 11,599
     - 6.1%
     - +2.0 ps

The count lies within 3% of the estimate at 64 lanes, so ``REDUCE_LANES`` stays at 64 and the planned
size stands. At 32 lanes the count falls by only about 450 to 2,300 cells, as the review expected,
for half the throughput. The sort subsystem is about half of the block (24,934 cells in its own
trial synthesis), so the run sorter and the merge tree, not the reducer, set the size.

About 11,000 inverters come from the kit's flip-flop, which has only an inverted output (DFFHQN).
The tool's slack with ideal clocks and no wires was -169 ps before repair. Its own layout estimate,
which the placement confirmed (run 02), met the clock.

Not checked here: the count with scan flops, which the floorplan adds (run 02).
