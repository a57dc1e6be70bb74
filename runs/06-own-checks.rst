Own checks and their bad inputs
===============================

The project's own checks cover what the sign-off command does not measure. Each was run once on a
deliberately broken input to see it fail, and then on the database of run 05, where each passed.
The broken inputs were scratch copies in the build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Seen
     - Run 05
   * - ``make check-floorplan``
     - one slot macro flipped to MX, one scan-in pin cut
     - 6 rules failed, exit 1
     - pass
   * - ``make check-vt``
     - 20,000 cells swapped to SLVT
     - 37.9% against 25%, exit 2
     - 2.9%
   * - ``make check-clocks``
     - 20 registers moved onto the clock port net
     - three rules failed (skew 239 ps at SS), exit 2
     - pass, skew 22.2 ps at SS (mean insertion 244.2 ps)
   * - ``make check-latency``
     - the parent output's bypass disabled
     - latency 11 cycles against 6
     - 4 cycles, 2,214 parents
   * - ``make check-scan``
     - flop 100 of chain 3 skipped in a netlist copy
     - 63 of 128 bits wrong on chain 3
     - 8 chains, 128 of 128 bits each
   * - ``make check-xreset``
     - the output stage's occupancy register without its reset
     - ``par_valid`` and ``map_valid`` unknown from 7.1 ns
     - no unknown control output, RTL and netlist

The four-state reset check also found a real fault on its first run: with both resets at the
minimum pulse, the core left reset before the ring's handshake registers were reset and took a
stride transfer that nobody wrote (design review row F1). The specification now requires the core
reset to cover the ring reset at power-up, and the check applies the resets in that order.

The clock check takes each register's clock arrival midway between its early and late arrival, and
its skew is the spread of those. The stage report's wider figure (61.2 ps at SS) runs from the
earliest early to the latest late arrival, so it also holds the 5% derates on the tree. The sign-off
command's clock check measured 23 ps.
