Sign-off before the release
===========================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout with an empty build folder. The
layout stages ran from synthesis on commit b756161 and the sign-off on commit 6309193, which
differs from it only in the testbench, documents and checks. The layout carried every fix of run
09: the shift mode's timed handover, chains reordered by clock leaf, ten macros clocked ahead of
the leaves and the key stores one buffer behind theirs, hold repaired on global routes and again
on extracted wires after the constraints were read on the routed tree, and 52 spare groups. The
flow took 4 minutes from synthesis to the views and the equivalence check, and the sign-off with the
own checks 26.

Verdict and own checks::

   SIGNOFF PASS spu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   LATENCY PASS
   SCAN PASS
   RESET PASS
   RESET PASS
   LEF CHECK PASS
   VIEWS CHECK FAIL (72 faults)
   Error: pnr_stage.tcl, 4 2 clock rules failed

Sign-off figures: setup +22.3 ps at SS, hold +9.3 ps at FF, shift setup +4.30 ns, 107.5 mW at SS,
IR drop 2.19% (VDD) and 2.25% (VSS) against 2.4%. The floorplan, threshold, latency, scan, reset
and LEF checks passed. Two own checks failed.

Clock check
-----------

::

   FAIL clk_slow_skew                      skew 159.8 ps, limit 44.5 ps
   FAIL clk_fast_skew                      skew 96.0 ps, limit 44.5 ps

The timer lists the macros among the registers, so the skew took in the ten early macros and the
two late key stores. The check now leaves the macros out of the registers' spread and judges each
macro behind its own buffer against the flow's advance or lag. On the same database the registers'
skew is 29.6 ps at SS and 25.5 ps at FF, the early macros lie 40 to 105 ps ahead of the mean and the
key stores 28 to 55 ps after it, and the check passes. With the advance and lag set to 0 it fails on
every early macro and both key stores.

View check
----------

::

   FAIL func FF par_valid setup: model 9725.4 ps, flat 9731.5 ps, -6.1 ps beyond 5.0 ps
   FAIL shift FF vox_feat[0] hold: model -80.6 ps, flat -75.5 ps, -5.1 ps beyond 5.0 ps

Every output read about 5.8 ps less setup slack from the model than from flat timing, and every
input about 5 ps less hold slack. The flat view read the block's SPEF into the wrapper with a path,
which leaves the nets that cross the block's edge without parasitics, the clock nets among them::

   Found 424 unannotated drivers.
   Found 36 partially unannotated drivers.
    clk
    ring_clk

The block's ``clk`` port net runs about 70 um from the pin to the root buffer (0.8 kohm, 6.4 fF),
so the flat view clocked the block a few ps early. Run 08 had shown up to 3.1 ps. The check now
writes each crossing net whole for the wrapper from the block's port net
(``checks/views_port_spef.py``) and reads it after the annotation guard. The largest difference
then fell to 2.0 ps (scan) and 0.6 ps elsewhere, and the check passes on this database. A
setting of the outputs' load to 0 in the views' constraints, tried first, changed no figure.

Setup
-----

The worst path ran from ``u_sort.g_leaf[12].u_leaf.u_queue.remaining[1]`` (clocked at 286.7 ps,
SS) through the refill arbiter to ``u_sort.g_store[1]``'s address (clocked at 295.4 ps through
its buffer), with 702 ps of logic. The key stores' read paths had 88 and 106 ps of slack, so a
second buffer in front of each key store's clock moves about 35 ps from the read side to the
address side. On a trial layout with that change, sign-off's timing gave setup +46.4 ps at SS and
hold +9.5 ps at FF (``signoff run --only slack,parasitics``).

What was not run
----------------

The record check was not compared, because the run wrote the figures. The release run (run 11)
carries both changes of checks and the key stores' second buffer.
