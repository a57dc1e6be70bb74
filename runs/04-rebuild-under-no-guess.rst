Rebuild from synthesis under the no-guess mode
==============================================

This run rebuilt every stage from the RTL of commit ea401cf, with the layout tool running each
stage under its no-guess mode for the first time, so that a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply stops the stage.

The floorplan stage stopped at once: the scan swap called ``global_connect`` before the grid script
had defined any connection. The swap now leaves supply hookup to the grid step, which connects every
cell. The finish and view stages stopped on two messages that they cause on purpose (the hand-off
constraints drop the layout's, and the timing model leaves out the crossing bounds); those are now
allowed by stage, each with its reason in the tool layer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
     - Utilisation
     - Router markers
   * - placement
     - +41.1 ps
     - n/a
     - 49,310 (synthesis)
     - 53.80%
     - n/a
   * - clock tree
     - +21.2 ps
     - +6.0 ps
     - 59,894
     - 55.09%
     - n/a
   * - routing, extracted
     - +27.1 ps
     - +6.9 ps
     - 61,829
     - 55.43%
     - 4

The worst setup path after routing is a 32-bit counter increment (17 cells, +27.1 ps), followed by a
leaf's refill count into a key store address pin and the insertion compare of the run sorter. After
the clock tree the worst was ``par_ready`` into an output stage's clock-gate enable (+21.2 ps), an
input port path through a gate enable. Global routing overflowed nowhere (98% at the tightest spot,
south-east of the low column). Skew of ``clk`` was 62.7 ps at SS and 44.7 ps at FF.

The four router markers are M4 spacing between the record macros and the map stores, which the
previous change had moved only one M4 pitch apart; they are now two pitches apart (run 05).
SLVT was 1.8% of instances after routing.
