Release sign-off
================

``make views`` ran in a clean checkout of commit f477db3 with an empty build folder, from synthesis
to the hand-off views in 4 minutes. ``make views-commit`` copied the timing models, which were
committed as 7d11418, and ``make signoff SIGNOFF_ARGS=--record`` then ran on that commit in the
same folder. No layout input differs between the two commits, so the layout was not redone. The
layout carries the fixes of runs 09 and 10, with the key stores now two buffers behind their
leaves, and the checks carry the two corrections of run 10.

Verdict and own checks::

   SIGNOFF PASS spu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   floorplan and scan rules: all passed
   PASS slvt_share 2.8 % within 25.0 %
   PASS clk_slow_skew                      skew 30.1 ps, limit 44.5 ps
   PASS clk_fast_skew                      skew 24.7 ps, limit 44.5 ps
   LATENCY PASS
   SCAN PASS
   RESET PASS
   RESET PASS
   LEF CHECK PASS
   VIEWS CHECK PASS

Figures
-------

==============================  ===================  ===================
Figure                          Run 07 (3ff5ad8)     Run 11
==============================  ===================  ===================
setup, ``func``, SS             +54.1 ps             +46.4 ps
hold, ``func``, FF              +2.6 ps              +9.5 ps
setup, ``shift``, SS            +4.35 ns             +4.30 ns
hold at chain 7's handover      not timed            +5,085 ps from the latch, +35.5 ps into it (FF)
cells, taps and fill left out   62,015               60,365 (364 spares)
hold buffers                    7,725                5,011
power                           114.3 mW at TT       107.5 mW at SS
hold buffers' power             3.23 mW at TT        1.53 mW at SS
IR drop, VDD and VSS            1.80%, 1.84% (TT)    2.19%, 2.25% (SS)
IR drop at 1.25 x peak          2.25%, 2.30%         2.73%, 2.81%
==============================  ===================  ===================

- The worst setup path runs from ``u_sort.u_refill.store_grant_last[11]`` to
  ``u_sort.g_store[0]``'s address, +46.4 ps, 7.7 ps short of run 07. The leaves' third staged
  record (case F2) lengthened the refill paths; the hold fixes of run 09 cost none (layout 08h, on
  the earlier RTL, gave +60.8 ps).
- The worst hold path at FF lies between two registers of merge node 13, +9.5 ps, above the flow's
  6 ps margin.
- The shift handover was timed by our own run of the timer on the release database with the shift
  constraints: the latch's output reaches the first ``clk`` flop with 5,085 ps of hold slack at FF
  (5,227 at SS), because the latch opens half a period after the edge, and the last ring flop
  reaches the latch with 35.5 ps (89.0 at SS). Sign-off's shift-mode slack covers both paths.
- The hold buffers by what they pad (``make cell-classes``): 3,427 behind input ports, 514 other,
  435 between registers, 294 on scan inputs, 291 in front of macro inputs and 50 at output ports.
- Power and drop are judged at SS. Both rails are worst at the supply pin of ``u_record_high``,
  (216.7, 47.4) and (216.7, 47.0).
- The global route left 7 gcell edges over the resources that remain after a quarter of every
  layer is held back (3 on M2, 1 on M4, 3 on M6). Its fullest gcell is at (119.7, 22.8), the
  south-east corner of the low column where the read data turn toward the reducer, at 96% of what
  detailed routing can fill, and detailed routing ended with no violation.

The sign-off took 30 minutes and the own checks 2 more. On the same commit, ``make drain`` gave
0.395, 0.479 and 0.586 parents a cycle at 50%, 75% and 90% ``par_ready`` duty on the peak workload
and 0.122 at every duty on tiles of eight children a parent, and ``make check-ingest-hold``
passed its 40 cycles in 13 minutes.

What was not run
----------------

The record check compared nothing, because this run wrote the figures; run 12 compares them. The
unbounded ingest proof was not run again.
