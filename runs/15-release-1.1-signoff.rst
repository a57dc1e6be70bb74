Release 1.1 sign-off
====================

``make signoff`` ran on commit 9a413a5 in a fresh checkout with an empty build folder. It
synthesised the frozen RTL, laid out release 1.0, built its views and signed it off, then made the
patched copy, synthesised it, applied the metal-only change to the 1.0 database, finished it, built
its views and signed it off, with the own checks and the ring path report after each sign-off. The
whole run took 52 minutes on 15 cores.

Verdicts::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   PASS  frozen       11 of 11 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 238 s
           note: survivor 106 (control): ... u_ingest.record_held stuck at 1 in '~record_held'
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu_eco1: 31 passed; not applicable: antenna, levels, faults

Every own check passed on both databases: floorplan (52 items), Vt (SLVT 2.8%), clocks (34 items,
register skew 30.1 ps at SS and 24.7 ps at FF), latency, scan, both reset runs, LEF and views
(largest model difference 1.7 ps on ``scan_in`` at FF, in both releases).

==========================  =====================  =====================
Figure                      Release 1.0            Release 1.1
==========================  =====================  =====================
setup, func, SS             +46.4 ps               +46.4 ps
hold, func, FF              +9.5 ps                +9.5 ps
setup, shift, SS            +4.302 ns              +4.268 ns
setup, shift, FF            +4.644 ns              +4.634 ns
ring flit register, SS      +1,691.5 ps            +1,650.8 ps
IR drop VDD, VSS            2.19%, 2.25%           2.19%, 2.25%
power                       107.48 mW              107.49 mW
placed cells                60,353                 60,353
wire length                 449,685 um             450,974 um
mutants, all and control    30 of 30, 19 of 20     30 of 30, 19 of 20
cells added, removed,       n/a                    0, 0, 0, 0
moved, resized
nets rerouted               n/a                    44
==========================  =====================  =====================

Both records compared equal to ``runs/signoff.csv``: release 1.0's with run 11's figures and 1.1's
with run 13's, so the layout flow and the change rebuilt both databases exactly. The synthesis of
the patched RTL has 50,513 cells against 49,660 for the frozen RTL. Only equivalence reads it,
and it proved the 1.1 netlist, which keeps the 1.0 cells, equal to it register by register.

Not run: the stuck-at faults of the spare gates, and a later metal revision on the spares kept for
bits 1 to 7.
