Clean rebuild before the bench fix
==================================

``make signoff`` ran on commit 95c6174 in a fresh checkout with an empty build folder, to show that
the release database rebuilds exactly from the frozen files and that the change applies to it. The
release part finished::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults
   check_floorplan: 52 passed, 0 failed
   check_vt: 1 passed, 0 failed
   check_clocks: 34 passed, 0 failed
   LATENCY PASS
   SCAN PASS
   RESET PASS
   RESET PASS
   LEF CHECK PASS

The record check compared the rebuilt database's main figures with run 11's and found them equal.
The change's stage then ran on the rebuilt database and its sign-off started. We stopped the run
in that sign-off, because the bench patch was changing to catch mutant 19 (run 13), so its 1.1
verdict would have judged a bench that does not ship. Run 15 repeats the whole run on the fixed
bench.
