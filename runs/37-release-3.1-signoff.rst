Release 3.1 sign-off
====================

``make signoff`` ran on commit 62ebe9e in a fresh checkout with an empty build folder, beside the
lock. It built and signed off releases 1.0 to 3.0 as in run 34, then applied release 3.1's change
to the rebuilt 3.0 database and signed it off, with the own checks and reports after each sign-off.
It took 135 minutes on 15 cores, with nothing else running, and ended with status 0.

A first attempt on commit b546a63 failed at release 1.1's change stage: the stage's new route
comparison was piped into ``head``, which closed the pipe on 1.1's list of 44 nets, and under
``pipefail`` the stage failed. 1.1 was then not signed off, and 2.0's ``frozen`` check found no
1.1 DEF to start from. The comparison now goes to a report and its first lines to the console
(62ebe9e), and 1.1's change stage was run again in the working build before this run. CI ran
beside the first 13 minutes of that attempt, on b546a63: 9 passed, 0 failed, in 12.9 minutes.

Verdicts::

   SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS spu_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_compact: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed
   PASS  lock         3 of 3 items passed
   PASS  frozen       15 of 15 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       29 of 29 items passed
   SIGNOFF PASS spu_1g2_compact_eco2: 31 passed; not applicable: antenna, levels, faults

Every own check passed on the six databases: floorplan, Vt, clocks, latency, scan, both reset runs,
LEF and views, the leakage comparison on 2.1 and its report on 3.0 and 3.1, and on 1.1 and 3.1 the
equivalence of the final netlist with the change's RTL (equivalent) and of the starting database
with it (not equivalent).

The databases were compared byte for byte (sha256, first 16 hex digits) with run 34's digests for
1.0 to 3.0 and with run 36's build for 3.1. All were equal::

   26ac1ee0fbe2d2ad  build/spu/synth/spu.v
   d1004e7c7d8feeb8  build/spu/5_final.def
   52c8a8674d75e475  build/spu/5_final.v
   e7c8a72a5f176d67  build/spu_eco1/5_final.def
   5fbcb6d76aadba65  build/spu_eco1/5_final.v
   df905423c246b2d7  build/spu_1g2/synth/spu.v
   39b4f71312a7edf9  build/spu_1g2/5_final.def
   7709ad3bd8b7b1fa  build/spu_1g2/5_final.v
   a53ac8219f955dfe  build/spu_1g2_lp/synth/spu.v
   b008471ae51f10e7  build/spu_1g2_lp/5_final.def
   3a175338124bbd95  build/spu_1g2_lp/5_final.v
   512510c89fbee54c  build/spu_1g2_compact/synth/spu.v
   3c402f1f560a5832  build/spu_1g2_compact/5_final.def
   dda1541b186035a6  build/spu_1g2_compact/5_final.v
   e3a15d0ce37c49f3  build/spu_1g2_compact_eco2/synth/spu.v
   03e2e8d82cdaa206  build/spu_1g2_compact_eco2/5_final.def
   146f03fe2d5e99b2  build/spu_1g2_compact_eco2/5_final.v

The last six verdict lines are 3.1's: ``record`` compared its figures with those that run 36
wrote, ``frozen`` held 15 of 15 items against 3.0's routed DEF with 7 nets rerouted, and the goals
held (cells added, removed, moved and resized 0, power 110.94 mW, setup +31.4 ps, hold +9.3 ps).

CI
--

``.ci/run`` ran alone after this run, in a fresh clone of 62ebe9e with an empty HOME: 9 passed, 0
failed, in 10.5 minutes (631 s), under the 20 minutes aimed at. Run 34's CI took 24.0 minutes
beside a release run, 919 s of it in the grade step, which now places only 3.0. Mutants and
coverage moved from 1.0's configuration to 3.1's, in the eco step.

==================  ========
Step                Seconds
==================  ========
design              18
eco                 197
place               44
eq                  9
early               99
check-floorplan     2
grade               247
reach               4
model               4
==================  ========
