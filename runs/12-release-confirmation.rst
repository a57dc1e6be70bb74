Release confirmation
====================

``make signoff`` ran again on commit 545215b, which adds the figures that run 11 recorded, its
records and the release notes to the commit that run 11 signed off. In the same build folder no
layout stage was redone, because none of their inputs changed, so the run judged the database of
run 11 once more and compared its main figures with the record.

Verdict and own checks::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults
   floorplan and scan rules: all passed
   PASS slvt_share 2.8 % within 25.0 %
   LATENCY PASS
   SCAN PASS
   RESET PASS
   RESET PASS
   LEF CHECK PASS
   VIEWS CHECK PASS

The clock check passed every rule. Setup at SS (+46.4 ps), hold at FF (+9.5 ps), shift setup
(+4.30 ns), power (107.5 mW) and IR drop (2.19% and 2.25%) equal run 11's. The sign-off took 31
minutes with the own checks. CI (``.ci/run``) passed all six steps on 545215b in 11 minutes, with
an empty home folder.

The release commit adds this record to 545215b, the run table's row, the run 11 record's note on
routing congestion and two tables set out again in the documents; it changes no input of the
flow, the checks or the sign-off.
