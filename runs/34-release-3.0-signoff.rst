Release 3.0 sign-off
====================

``make signoff`` ran on commit 3d1885e in a fresh checkout with an empty build folder, beside the
lock. It built and signed off release 1.0, applied release 1.1's change and signed it off, built
releases 2.0, 2.1 and 3.0 from synthesis with their views and signed each off, with the own checks
and the ring path report after each sign-off. The whole run took 131 minutes on 15 cores, the
first 24 of them beside a CI run of the same commit, and ended with status 0.

Verdicts::

   SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS spu_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_lp: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 8 s
   PASS  rebuilt      5 of 5 items passed, 9 s
   PASS  frozen       2 of 2 items passed, 240 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu_1g2_compact: 31 passed; not applicable: antenna, levels, faults

The last six lines are 3.0's. Its record compared equal to the figures that run 32 wrote, and its
goals held: power 110.94 mW (at most 111.0), setup +31.4 ps at SS (at least +25), hold +9.3 ps at FF
(at least +5) and die area 39,875 um² (at most 40,000).

Every own check passed on the five databases: floorplan (52 items each; 3.0's first floorplan
64.44% against its 64%), Vt (3.0: SLVT 2.7%), clocks (34 items each; 3.0's register skew 40.8 ps
at SS against 41.6 ps), latency, scan, both reset runs, LEF and views. The leakage comparison
passed on 2.1 against 2.0 (SS 216.6 to 185.1 uW, FF 15.1 to 12.5 uW) and reported 3.0 against 2.1
(SS 185.1 to 224.0 uW, FF 12.5 to 16.9 uW).

The databases were compared byte for byte (sha256, first 16 hex digits) with run 28's digests and,
for 3.0, with run 32's build. All were equal, so the flow's changes for 3.0 left the four earlier
releases as they were signed off::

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

CI
--

``.ci/run`` ran in a fresh clone of the same commit with an empty HOME, beside the first 24 minutes
of this run: 9 passed, 0 failed, in 24.0 minutes, over the 20 minutes aimed at. The grade step,
which now takes 3.0 as well as 2.0 and 2.1, took most of it.

==================  ========
Step                Seconds
==================  ========
design              228
eco                 30
place               71
eq                  17
early               143
check-floorplan     4
grade               919
reach               6
model               6
==================  ========

CI was not timed alone on this commit. Run 28 timed the grade step at 574 s for two releases, so
the step's third release and the load beside it share the difference in a way this run does not
separate.
