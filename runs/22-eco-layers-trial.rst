Why a metal change on release 1.1 still used M6 and M7
=======================================================

Run 13 left open why global routes held to M2 to M5 still left the change's nets on M6 and M7, so
that the change renews 13 masks. We repeated that trial on release 1.0's database from run 15, with
``eco/eco1.tcl`` changed in a copy outside the project in three places only: the router's layers
set to M2 to M5 before the incremental global route, the route guides written after it
(``write_guides``), and the detailed router given M2 to M7, the release's layers. The run took 11
seconds and ended with no router violation.

- Every guide of the 42 rewired nets lies on M1 to M5, so the global route kept to its layers.
- The detailed router still put 14 of the 42 nets on M6 and M7, with 411 um of M6 and 255 um of
  M7 in all. Net ``_012396_``, for one, got an M6 wire from x = 16.3 to 60.0 um, far beside any of
  its guides on those layers.

So the detailed router does not keep a net to the layers of its guides, and only its own layer
range bounds it. Run 13's other trial set that range to M5 and made the router route every net with
wires above M5 again (4,062 nets, 390 violations), because the range applies to all nets, not to
the rewired ones alone. A metal change that keeps M6 and M7 therefore needs a router that takes a
layer range for some nets, or the rewired nets' wires drawn by a script, and neither was tried. The
change stays as run 13 built it, with 13 masks renewed.
