Sign-off after RTL freeze
=========================

``make signoff`` on commit 3ff5ad8 redid every stage from the floorplan on, because the floorplan
script now takes the frozen die from its settings, and then ran the whole sign-off and the project's
own checks. Synthesis was reused, since the RTL and its inputs had not changed since run 05.

The frozen die equals the one that the script had derived before, and the flow repeats exactly, so
every figure equals run 05's and the sign-off's record check found all 28 recorded figures within
2%::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS spu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   LATENCY PASS
   SCAN PASS
   RESET PASS

The placed database had a worst setup slack of +25.6 ps at SS (TNS 0), from a leaf's refill count
through the refill arbiter to a key store address pin, 24 cells deep; the routed one +54.1 ps.

The run took 22 minutes 54 seconds on 15 cores. CI's steps on a fresh clone with an empty home
folder (commit 7a1b0f5) took 6 minutes 36 seconds and ended ``6 passed, 0 failed``.
