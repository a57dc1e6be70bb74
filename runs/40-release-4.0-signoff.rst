Release 4.0: make signoff from a clean checkout
===============================================

``make signoff`` ran on commit 3a07ca7 in a fresh clone with an empty build folder beside the lock,
alone on the machine but for a test of the CI step ``grade`` at the lowest priority during its first
15 minutes. It rebuilt every release from the committed files and ran the whole sign-off and the
project's own checks on each, in the order 1.0, 1.1, 2.0, 2.1, 3.0, 3.1, 4.0. It took 171.6 minutes and
ended with status 2, make's code for a failed target:

.. code-block:: text

   SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS spu_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_compact_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN spu_1g2_slot128 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults

Every own check passed on 1.0 to 3.1. On 4.0 every own check passed but one item of the clock
check, which stands in ``signoff/pending`` (run 39)::

   FAIL clk_slow_macro  u_parent_output.u_feature_high.u_macro/clk at 302.6 ps, +17.8 ps from the mean

which made ``make signoff`` end with a failure. 4.0's verdict is open on its power goal, 125.17 mW against 111.0 mW,
which is listed; its ``record`` check compared 29 of 29 figures with run 39's, its ``frozen`` check
held ports, pins, pin order and outline against 3.1's routed DEF, and setup (+34.9 ps) and hold
(+6.6 ps) met their goals. On 1.1 and 3.1 the final netlists were proved equal to their RTL and the
starting databases found not equal to it. On 4.0 the leakage at SS was held to 3.0's (182.7 against
224.0 uW) and the wrong bank failed the bench at channel 16, as it must.

The databases of 1.0 to 3.1 were compared byte for byte (sha256, first 16 hex digits) with run 37's
digests, and 4.0's with run 39's build. All were equal::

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
   cd9b88c89d9d1501  build/spu_1g2_slot128/synth/spu.v
   2e776e995623ac2a  build/spu_1g2_slot128/5_final.def
   f2d822e4f165e0a1  build/spu_1g2_slot128/5_final.v

CI
--

``.ci/run`` in a fresh clone of 863cc0d (whose difference from 3a07ca7 is documents alone), with an
empty HOME, alone on the machine after the release run: 9 passed, 0 failed, 12.1 minutes (723 s).

=================  ==========
Step               Seconds
=================  ==========
design             21
eco                61
place              60
eq                 10
early              94
check-floorplan    3
grade              457
reach              4
model              5
=================  ==========

The step ``grade`` now places release 4.0 instead of 3.0, after 3.0's synthesis and floorplan,
whose pins 4.0 copies, and runs mutants and coverage on 4.0; ``eco`` no longer runs them on 3.1.
Run 37's CI took 631 s, with ``grade`` at 247 s and ``eco`` at 197 s.
