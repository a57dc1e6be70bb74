Release 3.1 sign-off
====================

``make GRADE=1g2_compact ECO_NAME=eco2 signoff-one SIGNOFF_ARGS=--record`` on commit 1304aaa with
the views of run 35's change script, in the working build folder, after 3.0 had been rebuilt there
with run 34's digests. It wrote 3.1's figures to ``runs/signoff.csv`` for the first time, so the
``record`` check was not applicable in this run and compares them from run 37 on.

::

   PASS  frozen       15 of 15 items passed
   PASS  goals        10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS spu_1g2_compact_eco2: 30 passed; not applicable: antenna, levels, faults, record

==========================  ==================  ====================
Figure                      Release 3.0         Release 3.1
==========================  ==================  ====================
power at the peak, SS       110.94 mW           110.94 mW
setup, SS                   +31.4 ps            +31.4 ps
hold, FF                    +9.3 ps             +9.3 ps
drop VDD and VSS            2.36% and 2.05%     2.36% and 2.05%
register skew SS and FF     40.8 and 29.7 ps    40.8 and 29.7 ps
cells added, removed        n/a                 0 and 0
cells moved, resized        n/a                 0 and 0
nets rerouted               n/a                 7 (goal at most 7)
layers kept                 n/a                 V5 to M9 and base layers, 0 changes
mutants all and control     30 of 30, 19 of 20  30 of 30, 19 of 20
coverage lines, branches    100%, 100%          100%, 100%
==========================  ==================  ====================

The mutants' survivor is control mutant 108 (``u_ingest.record_held`` stuck at 1), as on 3.0.
The bench now counts 13 tests but keeps 12 runs: the exact INPUT_STALLS read first ran as a
test of its own, which took sign-off's bench to 13 runs against its 12 and failed ``design``, so
the read was moved to the end of the core reset test and ``test=input_stalls`` stays for ``make
sim`` only.

Every own check passed: floorplan (52 items, on 3.0's placed database), Vt (SLVT 2.7%), clocks (34
items, skew 40.8 ps against 41.6 ps), latency, scan (3.0's chains), both reset runs, LEF, views
(largest difference 0.7 ps), and leakage reported against 2.1's (SS 224.0 uW, FF 16.9 uW). Ring
paths +603.6 ps, flit register +1,708.1 ps. ``route-diff``: 7 nets, layers V1 M1 V2 M2 V3 M3 V4 M4
M5.
