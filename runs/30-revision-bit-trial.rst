A metal-only change on release 2.1's revision inverters, tried outside the project
===================================================================================

Releases 2.0 and 2.1 carry eight revision inverters so that a metal-only change can set REVISION
bits [7:0] without spare gates (*Tarim-SPU specification*, section "Revision register"), and until
this run no such change had been made on either. This run made one on release 2.1's routed
database, in a copy of the repository at 1fdb46d outside the project, and signed the result off
there. The database was that of run 28: its synthesised netlist, routed DEF and final netlist
matched run 28's reference digests. Nothing of it is kept as a
make target or a release.

What the copy held
------------------

- An RTL and bench patch applied after 2.1's own: the revision-bit wrapper gained a parameter for
  its inverter's input, bit 0's instance set it low, and the bench expected 0x00000301.
- A script stage on 2.1's final database, written as ``eco/eco1.tcl`` is: it found
  ``u_ring_node.u_revision_bit0.u_revision_inverter`` by name, read its input's net and the
  net's driver, found the spare group whose tie cell stands nearest, moved the inverter's input
  to that group's tie-low net, removed the wires of the two nets, and ran the incremental global
  route and the detailed route on the release's layers. Release 2.1's finish script then ran on
  the result unchanged.
- The patched RTL synthesised with 2.1's settings, as the reference that the sign-off's
  equivalence reads, and a sign-off configuration copied from ``signoff/spu_1g2_lp.toml`` with the
  trial's folders, no ``[[rebuilt]]`` views, and a ``[frozen]`` table on 2.1's routed DEF that
  keeps ports, pins, pin order, outline, placement, base layers and clock tree, with goals of no
  cell added, removed, moved or resized, and 2.1's goals on power, setup and hold.

Results
-------

- The input of bit 0's inverter sat on ``_047230_``, the net of one TIEHI cell that drives all
  eight inverters. The nearest spare tie, ``spare_1_0_tie``, stands 4.7 um from the inverter, and
  its tie-low net ``spare_1_0_low`` took the input. The router ended with no violation; the stage
  and finish took under a minute.
- ``eco/route_diff.py`` against 2.1's final DEF: 2 nets with changed wiring, on V1, M1, V2, M2, V3,
  M3, V4, M4 and M5. A mask set for this change renews those 9 layers and keeps V5 to M9 and the
  base layers (release 1.1's change on spares renewed 13).
- Sign-off of the trial (one run, 23 minutes): 28 passed, ``record`` an error since
  ``runs/signoff.csv`` has no row for the copy's configuration, and N/A lock (the copy stood beside
  no lock), antenna, rebuilt, levels and faults. ``frozen`` 7 of 7 with cells added, removed, moved
  and resized all 0 and nets rerouted 2; ``equiv`` against the patched RTL's synthesis and
  ``gatesim`` with the bench reading 0x00000301 both passed; ``lvs`` and ``drc`` passed.
- Figures equal to 2.1's (runs 27 and 28): power 110.73 mW at the peak workload, setup +27.6 ps
  at SS, hold +10.0 ps at FF, shift setup +4.34 ns, IR drop 2.20%.
- The trial's bench, run on 2.1's own RTL (``test=latency``, seed 1), fails with "REVISION read,
  ring flit 1: expected 0301, seen 0300", so the sign-off's bench and gate simulation did see the
  new value.

What it does not show
---------------------

- The stage's own timing report after the detailed route, on the database it read and extracted
  again, gave hold -41.1 ps at FF at a key store's write data input, where finish and sign-off on
  the same wiring give +8.1 ps and +10.0 ps. Release 1.1's change shows the same kind of figure in
  its stage report (-39.0 ps, run 13). The cause was not looked into; the stage report is not what
  the change is judged by.
- Release 2.0's inverters were not tried; they are built the same way. No views of the trial were
  written, and stuck-at faults of the spare gates were not run.
