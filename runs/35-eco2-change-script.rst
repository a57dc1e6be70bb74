Release 3.1's change script and how many masks it renews
=========================================================

Release 3.1 stops INPUT_STALLS from counting the wait for strides after a core reset, by a
metal-only change on 3.0's routed database (*Tarim-SPU specification*, section "Release 3.1, input
stalls"). This run wrote the change script, ``eco/eco2.tcl``, tried four ways of routing the
touched nets on the same database, kept the one that renews the fewest masks, and proved the result
against the patched RTL. The 3.0 database was rebuilt by ``make`` in this run and matched run 34's
digests (``3c402f1f560a5832`` routed DEF, ``dda1541b186035a6`` final netlist).

Choices on 3.0's database
-------------------------

The script found the event register, its D net (``net1387``, from a buffer 54 um east) and the
stride register, which sits 1.4 um away on the same clock leaf. The nearest free spare group to the
event register is ``spare_1_3`` at 8.9 um, and the nearest tie-low net to bit 0's revision inverter
is ``spare_1_0``'s at 8.8 um (48 free groups). Seven nets change their pins: three lose one
(``net1387`` on M1 to M5, ``spare_1_3_low`` and the tie-high net on M1 to M3), two gain one, and two
are new.

Routing trials
--------------

Each trial ran the same edits and the detailed router with the release's range, M2 to M7, since a
lower top layer would route every net with wires above it anew. Layers are those of the wires and
vias that differ from 3.0's routed DEF (``eco/route_diff.py``).

==============================================  ======================  ==========  =============
Trial                                           Layers changed          Masks       Event D setup
==============================================  ======================  ==========  =============
A. every touched net drawn whole, global route  M1 to M7, V1 to V6      13          +57.5 ps
   on M2 to M7 (as release 1.1)
B. nets that lose a pin drawn whole, global     M1 to M7, V1 to V6      13          +63.4 ps
   route on M2 to M5, touched nets routed first
C. as D with the global route on M2 to M3       M1 to M6, V1 to V5      11          +64.9 ps
D. wires kept, the session takes off those      M1 to M5, V1 to V4      9           +65.9 ps
   that reach a lost pin, global route on M2
   to M5 (kept)
==============================================  ======================  ==========  =============

Setup is at SS from ``vox_valid``, and every trial ended with no router violation and with hold at
the event register +55.0 to +55.5 ps at FF, on the path from the stride register. In B the
router drew ``net1387`` again on M5 to M7 although every guide of it lay on M1 to M4, with the
option to route the touched nets first with or without timing. In C it put ``spare_1_0_low`` on M6.
So the detailed router does not keep a net to its global route's layers (as run 22 found on 1.1),
and what holds the layers is to leave the wires in place: in D the session kept 57 of
``net1387``'s 59 pieces and cut back only the two that reached the event register. The range M2 to
M5 follows from the highest layer of the wires that the nets losing a pin had on 3.0. D's stage
report::

   nets rewired: 7: _012823_ _047224_ eco2_event eco2_event_n net1387 spare_1_0_low spare_1_3_low
   router violations: 0
   setup at slow: WNS 20.8 ps, TNS 0.0 ps
   hold at fast: WNS 9.7 ps, TNS 0.0 ps, 0 failing ends
   event register D, setup at slow: slack 65.9 ps from vox_valid
   stride register to event register, hold at fast: slack 55.1 ps

Whole-design setup and hold are 3.0's, since the change's paths are far from the worst.

Equivalence and bench
---------------------

- ``make GRADE=1g2_compact ECO_NAME=eco2 eq-final``: 3.1's final netlist against 3.1's patched RTL,
  equivalent (exit 0).
- ``make GRADE=1g2_compact ECO_NAME=eco2 eq-base-differs``: 3.0's final netlist against the same
  RTL, not equivalent (exit 1), so the check passes.
- 3.1's synthesis (46,243 cells, for sign-off's ``equiv``) against its RTL: equivalent.
- 3.1's bench on 3.1's RTL: ``test=input_stalls`` and ``test=core_reset`` pass, INPUT_STALLS reads
  411 (34 wait cycles, of which the one that took the strides counts, and 410 stalls after it).
- 3.1's bench on 3.0's RTL, ``test=input_stalls``::

     ERROR 1870.700 ns cycle 2246 test=input_stalls: INPUT_STALLS read 441, expected exactly 411 (34 wait
     cycles for strides after the core reset, of which only the one that took them counts, and 410 stall
     cycles after it)

  ``test=core_reset`` on 3.0's RTL fails on REVISION (expected 0401, seen 0400) and ends before its
  INPUT_STALLS read.

Not run: a per-layer comparison of the GDS files (the layer list comes from the DEF wiring, and
sign-off's ``frozen`` check compares the layers it keeps), and trial D with other seeds.
