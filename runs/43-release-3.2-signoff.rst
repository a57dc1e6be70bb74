Release 3.2: make signoff from a clean checkout
===============================================

``make signoff`` ran on commit 65e9efc in a fresh clone with an empty build folder beside the lock,
alone on the machine but for 3.2's build (below) and a test of ``.ci/run`` at the lowest priority
during its first 32 minutes, which passed 9 of 9 steps. It rebuilt every release from the committed files and ran the whole sign-off and the
project's own checks on each, in the order 1.0, 1.1, 2.0, 2.1, 3.0, 3.1, 4.0, 3.2. It took 335.1
minutes and ended with status 2, make's code for a failed target. When 4.0's ``signoff run`` had
begun, ``make GRADE=1g2_margin views eq`` ran in the same checkout and build folder (16:07 to 16:19
UTC) and built 3.2 from synthesis through its views and equivalence, so that ``make signoff`` found
3.2's database up to date when it came to it; the machine had 15 cores, the layout stages run with
a pinned thread count, and 3.2's routed DEF equals run 42's.

.. code-block:: text

   SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS spu_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_compact_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN spu_1g2_slot128 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
   SIGNOFF PASS spu_1g2_margin: 31 passed; not applicable: antenna, levels, faults

Every own check passed on 1.0 to 3.1 and on 3.2. On 4.0 every own check passed but one item of the
clock check, which stands in ``signoff/pending`` (run 39)::

   FAIL clk_slow_macro  u_parent_output.u_feature_high.u_macro/clk at 302.6 ps, +17.8 ps from the mean

which made ``make signoff`` end with a failure. 4.0's verdict is open on its listed power goal, as in
run 40, and its ``record`` check compared 29 of 29 figures with run 39's.

On 3.2 the ``record`` check compared 29 of 29 figures with run 42's, the ``frozen`` check held
ports, pins, pin order and outline against 3.1's routed DEF (4 of 4 items), and the goals passed 6
of 6 items: power 110.97 mW, setup +30.7 ps, hold +9.2 ps and the drop under 2.2%. Its own checks:
floorplan 52 of 52, Vt 1 of 1, clocks 34 of 34, LEF, views, leakage at SS 170.405 uW against 2.1's
185.074 uW (FF 10.983 against 12.511 uW, reported), scan, both reset runs and latency (4 cycles)
passed, and the ring path report read +601.6 ps at SS, as in run 42.

The databases of 1.0 to 4.0 were compared byte for byte (sha256, first 16 hex digits) with run 40's
digests, and 3.2's routed DEF with run 42's (3d172b1d9e62b4d5). All were equal. 3.2's synthesised
and final netlists are listed too, for later runs to compare with::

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
   e8f1bc6deed1241b  build/spu_1g2_margin/synth/spu.v
   3d172b1d9e62b4d5  build/spu_1g2_margin/5_final.def
   c44d68a3c1c792d6  build/spu_1g2_margin/5_final.v

CI
--

``.ci/run`` in a fresh clone of d71fe10 (whose difference from 65e9efc is documents alone), with an
empty HOME, alone on the machine after the release run: 9 passed, 0 failed, 18.1 minutes (1,088 s),
under the 20 minutes aimed at.

=================  ==========
Step               Seconds
=================  ==========
design             34
eco                79
place              81
eq                 17
early              163
check-floorplan    5
grade              686
reach              5
model              6
=================  ==========

The step ``grade`` places release 3.2 after 3.0's synthesis and floorplan and runs mutants and
coverage on 3.2 (run 40's placed 4.0, in 457 s of a 723 s run). It is the longest step and leaves
1.9 minutes of the 20.
