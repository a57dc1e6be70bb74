Grade 1.2 GHz: first whole sign-off, and the floorplan check's slivers
======================================================================

The layout of run 18 took two more changes before its first whole sign-off: the spare groups by
unit (four around the ring node, two around each control unit) and the release's pins, copied from
its floorplan DEF, because the pin placer had placed the grade's pins for its own netlist and moved
them from 1.1's positions. Commit 0189be2::

   make GRADE=1g2 signoff-one SIGNOFF_ARGS=--record

Sign-off passed and wrote the grade's first record::

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS spu_1g2: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... power_mw=113.56 period_ns=0.833 setup_slack_ns=0.026661 hold_slack_ns=0.008936 ...

The project's floorplan check then failed::

   FAIL macro_gap   u_parent_output.u_feature_high.u_macro and u_parent_output.u_record_high.u_macro 1.25 um apart in x
   FAIL macro_gap   u_parent_output.u_feature_low.u_macro and u_parent_output.u_record_low.u_macro 0.77 um apart in x

Each record macro abuts an output buffer macro in the release, and moving it toward the die's
middle to centre it between two straps (run 18) opened a sliver beside the buffer that holds no row.
Every other own check passed (Vt 2.1%, clocks 37.9 ps register skew at SS, latency, scan, reset,
LEF, views), and the drop was VDD 13.4 mV (2.13%) and VSS 11.9 mV (1.89%) as in run 18.

Fix: the record macros stay where the release has them, and the straps move instead. A net whose
nearest core strap lies more than 0.336 um from a record macro's middle gets a strap of its own on
the free track nearest the middle. Trials at placement showed that the grid generator silently drops
a strap that comes within 0.48 um, centre to centre, of a strap made by another command, while the
two straps of one command may stand 0.336 um apart. So a lone strap keeps 0.48 um from the core's,
and where both nets need one, the two stand as one pair in the middle of the gap between two core
straps. The west macro gets a VSS strap 0.361 um from its middle (its VDD core strap is 0.119 um
from it), and the east macro a pair, VSS 0.03 um and VDD 0.31 um from its middle. Run 20 signs the
result off.
