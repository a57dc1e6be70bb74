First whole sign-off
====================

Two whole runs of ``signoff run signoff/spu.toml`` were made on routed databases built by ``make``
from committed files.

The first, on commit 957c387, failed in every check that runs the testbench (bench, gatesim,
coverage, mutants, power, ir and the throughput goal): each run stopped with ``ring flit 0 lost``.
The cause was in the bench, not the design. The simulator that the sign-off uses does not
re-evaluate the design's combinational logic when an input is written from inside a class method,
so the ring's hop-count logic never saw the flits. The bench now drives every input from
module-level processes. Every other check passed, among them slack in both modes at SS, TT and FF,
DRC, LVS, routing, grid and crossings.

The second, on commit 893b2e3 (record macros two M4 pitches clear of the map stores), passed::

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS spu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run on 957c387
     - Run on 893b2e3
   * - setup slack at SS
     - met
     - +54.1 ps
   * - hold slack at FF
     - met
     - +2.6 ps
   * - router markers
     - 4
     - 0
   * - power, peak window
     - not run (bench failed)
     - 114.3 mW, of which 82.7 mW in the macros
   * - static IR drop
     - not run
     - 1.84% (12.9 mV), limit 2.4%
   * - clock skew
     - n/a
     - 23 ps
   * - placed cells
     - 61,829
     - 62,015

The power window runs from the first beat of the second tile to the last beat of the second-last
tile of the workload (308.0 to 2639.9 ns). The antenna check has nothing to judge, because the kit
has no antenna rules. The figures were recorded in ``runs/signoff.csv`` with ``--record``.

The project's own checks on the same database: floorplan and scan targets pass, SLVT 2.9%, clock
skew and insertion delay within their rules, parent latency 4 cycles over 2,214 parents, all eight
chains shift 128 bits without error, and no control output is unknown after reset on the RTL and on
the synthesised netlist. Mutants survived three (two answered by better tests in commit 4a9265f, one
argued to change nothing at the ports), and a hold slack of +2.6 ps leaves little margin.
