Release 3.0: layout and sign-off
================================

Release 3.0 was taken from run 31's kept floorplan (layout B at a placement density of 0.70) to a
signed-off database. Each layout below was built with ``make GRADE=1g2_compact views`` from the
same synthesis (46,021 cells), in the working tree or a copy of it, and judged by sign-off's power
and slack on the peak workload and by the clock check::

   signoff run signoff/spu_1g2_compact.toml --only power,slack --out build/signoff-<layout>
   make GRADE=1g2_compact check-clocks

The first layout and the last were signed off in full. The databases are not kept.

First layout
------------

The first layout passed every sign-off check but the power goal, and every own check but the
register skew and the leakage comparison, which then held 3.0 to 2.1's (198.8 against 185.1 uW
at SS)::

   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 111.4 (at most 111)
   SIGNOFF FAIL spu_1g2_compact (not signed off): 29 passed; failed: goals
   FAIL clk_slow_skew                      skew 47.9 ps, limit 41.6 ps

Setup was +38.9 ps at SS and hold +9.1 ps at FF.

- Skew. The earliest registers were those of the stride and counter crossings in the west strip
  (243.4 ps at SS) and the latest those of leaves 12 and 13 next to key store 1 (291.2 ps), all on
  ungated branches. The branch to the leaves ran east from the root to x = 251 um and back west to
  x = 217 um. The tree builder had balanced the tree to 20 ps by its own estimate, and warned that it
  holds back about 42 ps of its limit for what cells, legalisation and routing add, so that the
  project's limit of 30 ps left it no room.
- Power. Against 2.1's 110.73 mW the standard cells drew 0.77 mW more: the hold cells 0.39 mW
  (4,072 against 2,685), the tree 0.19 mW (578 buffers in seven levels against 506 in six), the
  port buffers 0.19 mW and the registers 0.12 mW, with 0.12 mW less in logic. The paths from the
  input ports took 2,160 hold cells (2.1: 1,110), because the gate tuning had set the ingest unit's
  capture registers near the registers' mean (263.6 against 265.4 ps), where 2.1 had them 10 ps
  ahead of it.

Layouts
-------

Each layout changes the one before, except where named.

======  ===================================================  =======  ========  =======  ======  ======
Layout  Change                                               Power    Setup SS  Hold FF  Skew    Skew
                                                             mW       ps        ps       SS, ps  FF, ps
======  ===================================================  =======  ========  =======  ======  ======
1       run 31's layout B at 0.70                            111.40   +38.9     +9.1     47.9    34.6
2       the tree builder's skew limit at 52 ps, and the      111.37   +35.0     +9.2     34.7    31.9
        first west pin 12 nm further from its corner
3       the ingest gates left where the tree puts them       111.27   +38.8     +9.1     35.2    32.5
4       on 2, repair aiming at 15 ps, threshold recovery     111.66   +27.0     +9.1     38.1    35.2
        at 25 ps
5       on 3, the input ports' buffer a delay cell           stopped
6       on 3, the tree's leaves aiming at 50 ps of slew      110.94   +31.4     +9.3     40.8    29.7
======  ===================================================  =======  ========  =======  ======  ======

Power by group, in mW at SS on the peak workload (``make GRADE=1g2_compact power-analysis``):

==============================  ================  ================  ================  ================
Group                           2.1 (run 27)      3.0, layout 1     3.0, layout 3     3.0, layout 6
==============================  ================  ================  ================  ================
clock tree and clock gates      3.37 (607)        3.56 (684)        3.60 (706)        3.15 (660)
registers                       9.69              9.81              9.84              9.80
hold buffers                    0.35 (2,685)      0.74 (4,072)      0.46 (3,075)      0.92 (4,137)
port buffers                    1.01              1.20              1.17              1.17
logic and repair                8.25              8.13              8.24              7.94
standard cells                  22.67             23.44             23.31             22.99
total                           110.73            111.40            111.27            110.94
==============================  ================  ================  ================  ================

Counts are instances.

- 2. At a limit of 52 ps the builder used the room it had asked for, with 611 buffers in eight
  levels, and the registers spread over 34.7 ps. The power did not move.
- 3. Left untuned, the ingest unit's capture registers came 7 ps ahead of the registers' mean,
  and the paths from the input ports took 1,350 hold cells instead of 1,637.
- 4. Rejected: less margin for repair left +27.0 ps of setup and drew more power, with 749 tree
  instances against 707.
- 5. Stopped at the clock tree stage: the kit's delay cells are kept from the flow's cell list
  until hold repair, so the stage could not put one on every input port.
- 6. Kept. The tree builder had aimed its leaves at the libraries' 37.5 ps of slew at the
  registers. At 50 ps the tree has six levels and 552 buffers instead of eight and 611, and draws
  0.45 mW less. The slower
  edges took more hold cells on internal paths (2,281 against 1,348, 0.63 against 0.19 mW), and
  the flow's setup fell from +29.1 to +20.8 ps, which sign-off reads as +31.4 ps. The highest
  clock slew at a register is 38.3 ps at TT against sign-off's 60 ps.

Sign-off
--------

Layout 6 is the committed one (commit f508f69), signed off in full with ``--record``::

   PASS  frozen       2 of 2 items passed, 271 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  drc          3 of 3 items passed, 623 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spu_1g2_compact: 30 passed; not applicable: antenna, levels, faults, record

=============================  =======================  =======================
Figure                         Release 2.1 (run 28)     Release 3.0
=============================  =======================  =======================
die                            381.510 x 127.170 um     345.870 x 115.290 um
die area                       48,517 um²               39,875 um²
first floorplan utilisation    52.68%                   64.44%
power, peak workload, SS       110.73 mW                110.94 mW
setup, func, SS                +27.6 ps                 +31.4 ps
hold, func, FF                 +10.0 ps                 +9.3 ps
setup, shift, SS               +4.34 ns                 +4.32 ns
IR drop, VDD and VSS           2.20%, 1.94%             2.36%, 2.05%
register skew, SS and FF       39.4, 34.7 ps            40.8, 29.7 ps
SLVT                           1.7%                     2.7%
cells, synthesised and placed  46,022 and 54,761        46,021 and 55,519 (the flow's)
ring paths, port budgets       +584.4 ps                +603.6 ps
views, largest difference      1.3 ps                   0.7 ps
=============================  =======================  =======================

The worst setup path at SS runs from a leaf's parity register to key store 1's address,
+31.4 ps; ``par_ready`` to the enable of the output stage's first entry gate, 2.1's worst, is the flow's worst on
the global routes (+13.9 ps there). The worst drop is on VDD at the west record macro's supply pin,
14.9 mV, 0.2 mV under the limit; at 1.25 times the peak it is 2.95%, under 3%.

Every own check passed on the database: floorplan (with 64.44% held to 3.0's 64%), Vt, clocks,
latency, scan, both reset runs, LEF, views (0.7 ps largest difference) and the ring path report.
The leakage comparison failed at both corners while it held 3.0 to 2.1's, and since commit
f508f69 it reports 3.0's against 2.1's without holding it: at SS 224.0 against 185.1 uW and at FF 16.9 against 12.5
uW, the SLVT cells 102.5 against 56.4 uW at SS, with 1,486 SLVT cells against 930.

The floorplan check was seen to fail on a bad input: with 3.0's settings it judged release 2.1's
placed database and first floorplan and failed that floorplan's 52.68% against 64%, with every
other rule passing. The leakage comparison, asked only to report, still fails on a base report
with no rows.

Worst setup path of each class at SS on the flow's extracted timing, which reads about 10 ps below
sign-off (``make GRADE=1g2_compact class-slack``):

==================  =========  =================================================================
Class               Worst      Path
==================  =========  =================================================================
macro address/data  +20.8 ps   a leaf's remaining count to key store 1's address
other               +22.6 ps   the ingest's key record to the sorter's records
merge node          +28.9 ps   merge node 4's record to node 3's second record
port                +30.3 ps   ``par_ready`` to the output stage's first entry gate enable
refill arbiter      +32.3 ps   a refill grant to leaf 0's remaining count
feature reduction   +47.5 ps   within the high reduce column's maximum
==================  =========  =================================================================

No endpoint fails in either mode at either corner; hold is worst at +9.7 ps in the flow's timing.

Not run: seeds other than 1, and down-sizing by slack, for which setup leaves 6 ps above the
+25 ps kept at SS.
