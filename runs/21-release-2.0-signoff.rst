Release 2.0 sign-off
====================

``make signoff`` ran on commit d2e2263 in a fresh checkout with an empty build folder. It built and
signed off release 1.0, applied release 1.1's change and signed it off, then made the grade's
patched copy, synthesised it at 833 ps, laid it out, built its views and signed it off, with the own
checks and the ring path report after each sign-off. The whole run took 73 minutes on 15 cores,
with a CI run of the same commit beside it for part of the time.

Verdicts::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu_eco1: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       4 of 4 items passed
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu_1g2: 31 passed; not applicable: antenna, levels, faults

Every own check passed on the three databases: floorplan (52 items each), Vt, clocks (34 items
each), latency, scan, both reset runs, LEF and views.

==========================  =====================  =====================  =====================
Figure                      Release 1.0            Release 1.1            Release 2.0
==========================  =====================  =====================  =====================
core period                 889 ps                 889 ps                 833 ps
setup, func, SS             +46.4 ps               +46.4 ps               +32.9 ps
hold, func, FF              +9.5 ps                +9.5 ps                +6.7 ps
setup, shift, SS            +4.302 ns              +4.268 ns              +4.318 ns
ring paths, port budgets    +684.7 ps              +684.6 ps              +608.5 ps
ring flit register, SS      +1,691.5 ps            +1,650.8 ps            +1,706.8 ps
IR drop, worst rail         2.25%                  2.25%                  2.22%
power                       107.48 mW              107.49 mW              113.62 mW
SLVT                        2.8%                   2.8%                   1.9%
register skew, SS and FF    30.1 and 24.7 ps       30.1 and 24.7 ps       40.5 and 36.5 ps
views, largest difference   1.7 ps                 1.7 ps                 0.6 ps
==========================  =====================  =====================  =====================

The records compared equal to ``runs/signoff.csv``: release 1.0's and 1.1's with runs 11 and 13,
the grade's with run 20. The databases were compared byte for byte (sha256) with earlier builds:
release 1.0's synthesised netlist, the DEF of every stage and its final netlist with run 15's,
release 1.1's routed DEF with run 15's, and the grade's routed DEF and netlist with run 20's. All
were equal, so the flow's changes for the grade left both earlier releases as they were, and the
grade rebuilds exactly.

The view check's fix of run 20 left release 1.0 and 1.1 at 1.7 ps, their figure before it.

Not run: a metal-only change on release 2.0 with its spare groups and revision inverters, and the
stuck-at faults of the spare gates.
