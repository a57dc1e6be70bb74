Macro check derate: every release timed and signed off again
=============================================================

The SRAM macros' views are typical only, and the constraints gave their delay arcs a 10% derate
with ``set_timing_derate -cell_delay``. The timer scales setup and hold checks only with
``-cell_check``, so a macro input's setup and hold times stayed at the library's 50 ps where the
specification counts 55 ps. The electrical constraints now carry both ``-cell_check`` lines. The
same round gave the bench its lane count from ``+reduce_lanes`` (64 by default) instead of from the
period that it judges, so that a 64-lane build at twice the period no longer reads as 32 lanes.

Released databases with the derate
----------------------------------

Every release was built at 65e9efc in a separate checkout, where its routed DEF matched run 43's
digest, and its ``slack`` check was run with the new ``constraints/spu_electrical.sdc`` put in
place uncommitted (``signoff run ... --only slack``, both modes, three corners).

=======  ==========  ======================  ======================  ====================================
Release  Commit      Signed off, setup and   With the derate         Worst path with the derate
                     hold                
=======  ==========  ======================  ======================  ====================================
1.0      0605f79     +46.4 ps, +9.5 ps       +41.4 ps, +9.5 ps       setup into a key store's address
1.1      9a413a5     +46.4 ps, +9.5 ps       +41.4 ps, +9.5 ps       the same
2.0      d2e2263     +32.9 ps, +6.7 ps       +27.9 ps, +6.7 ps       setup into a key store's address
2.1      3371fc2     +27.6 ps, +10.0 ps      +27.6 ps, +10.0 ps      setup from ``par_ready``, no macro
3.0      3d1885e     +31.4 ps, +9.3 ps       +26.4 ps, +9.3 ps       setup into a key store's address
3.1      62ebe9e     +31.4 ps, +9.3 ps       +26.4 ps, +9.3 ps       the same
4.0      3a07ca7     +34.9 ps, +6.6 ps       +34.9 ps, +3.3 ps       hold into the high feature buffer
3.2      65e9efc     +30.7 ps, +9.2 ps       +28.8 ps, +9.2 ps       setup into a key store's address
=======  ==========  ======================  ======================  ====================================

Each lost the 5 ps where its worst path ends at a macro input, and every release keeps positive
slack in both modes at every corner. The goals of 2.1, 3.0, 3.1 and 3.2 (setup +25 ps, hold +5 ps)
still hold. 4.0's hold falls to +3.3 ps at ``u_parent_output.u_feature_high.u_macro/wd_in[125]``,
under its goal of +5 ps; 4.0 was not signed off before either.

Pins
----

The derate reaches synthesis through the flow constraints, so every release's netlist changed
(release 1.0: 26ac1ee0fbe2d2ad to d69fddcbb0013694). Release 1.0's floorplan places its pins with
``place_pins`` on the netlist, and the first rebuild moved them on every edge, ``clk`` from M5 at
179.436 um to M7 at 183.440 um among them. Every grade copies or reorders those pins, so 3.2 would
have left 3.1's place in the NPU floorplan. The release now copies its pins from
``flow/spu_pins.def``, which ``make pins-commit`` wrote from the PINS section of release 1.0's
floorplan at 65e9efc. The rebuilt floorplan's pins equal that section, the committed pin tables
of both outlines came out unchanged, and the abstract of 3.2 as built at f0aa37b is byte-identical
to that of shipped 3.1, with every macro where shipped 3.2 has it.

Sign-off at this commit
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran on 3c247cf in the working checkout, whose build folder
``make views eq`` had filled at that commit's content (00:55 to 03:27 UTC, with the slack runs above
beside it at low priority). ``--record`` wrote the figures of every release to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS spu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS spu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS spu_1g2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF FAIL spu_1g2_lp (not signed off): 29 passed; failed: goals
   SIGNOFF FAIL spu_1g2_compact (not signed off): 29 passed; failed: goals
   SIGNOFF FAIL spu_1g2_compact_eco2 (not signed off): 28 passed; failed: frozen, goals
   SIGNOFF FAIL spu_1g2_slot128 (not signed off): 29 passed; failed: goals
   SIGNOFF PASS spu_1g2_margin: 30 passed; not applicable: antenna, levels, faults, record

=======  =========  ==========  ==========  ==========  ==========================================
Release  Setup, SS  Hold, FF    Power       Drop,       Misses of the rebuild
                                            VDD / VSS
=======  =========  ==========  ==========  ==========  ==========================================
1.0      +39.6 ps   +11.1 ps    107.67 mW   2.18/2.25%  none
1.1      +39.6 ps   +11.4 ps    107.67 mW   2.18/2.25%  none
2.0      +27.7 ps   +6.3 ps     114.21 mW   2.23/1.95%  none
2.1      +30.8 ps   +2.9 ps     111.32 mW   2.20/1.94%  power and hold goals; three macro clocks
                                                        140 to 146 ps ahead of the registers
3.0      +15.9 ps   +9.3 ps     110.93 mW   2.36/2.05%  setup goal; register skew 65.4 ps at SS
3.1      +15.9 ps   +9.3 ps     110.93 mW   2.36/2.05%  3.0's; two VIA56 in the change (``frozen``)
4.0      +26.0 ps   +3.9 ps     125.98 mW   1.95/2.07%  power and hold goals; two macro clocks
                                                        early; leakage 229.0 uW against 3.0's
                                                        171.0 uW
=======  =========  ==========  ==========  ==========  ==========================================

1.0, 1.1 and 2.0 are signed off again with every own check passed. The new syntheses of 2.1, 3.0
and 4.0 undo what their earlier layouts had been tuned to: 2.1 draws 0.59 mW more than as released
and its hold misses at a key store's write data (``wd_in[8]``), whose check grew by the derate; 3.0
misses setup on the port path from ``map_ready`` to the map stage's gate, and its tree spreads the
registers over 65.4 ps; 3.1's change on that database needs two V5 vias. Each miss is listed in
``signoff/pending`` with its figure. The released databases of those releases keep their
figures with the derate, as the first table shows.

Release 3.2
-----------

3.2's first rebuild passed the sign-off (setup +37.1 ps, hold +9.3 ps, 110.82 mW, drop 1.96% and
1.84%), but the project's scan checks failed on it::

   FAIL scan_chains    8 chains traced {chain 6 forks or breaks after 1337 flops at _007348_}
   FAIL scan_coverage  12817 scan flops, 265 on no chain
   chain 6: 1337 flops, 0 lockup latch, inverting, 128 of 128 bits wrong

Placement repair had put the next flop of chain 6 behind ``rebuffer262``, a ``CKINVDCx20``, on the
net from ``u_sort.u_sorter.write_record[29]``. The chain was whole through four inverters, but the
flow's scan reorder and the floorplan check followed only cells named BUF, HB and INV. The reorder
therefore re-stitched 1,337 flops and left the rest behind, and the shift run found the chain
broken. Both now follow the kit's clock inverters too. On the same placed database the floorplan
check then passed 52 of 52. Every database was built again, and those of 1.0 to 4.0 were
byte-identical to the ones signed off above. 3.2's routed DEF changed (a73de53946392ab2 to
ee48b00a935d9f4a), and ``make GRADE=1g2_margin signoff-one SIGNOFF_ARGS=--record`` signed it off
again on deab571:

.. code-block:: text

   SIGNOFF FAIL spu_1g2_margin (not signed off): 29 passed; failed: goals
           fail power_mw: 111.05 (at most 111)

Setup read +27.7 ps, hold +9.1 ps, drop 1.96% and 1.84%, register skew 34.1 ps at SS, and every own
check passed but the leakage check, which held 3.2 to 2.1 as built at this commit (167.2 against
158.7 uW). That database is not release 2.1, whose shipped database leaks 185.074 uW at SS, the
figure that the specification names, so the check now holds 3.2 to that figure. It was seen to fail
at a limit of 150 uW.

``make power-split`` and ``make hold-groups`` put the extra power in the hold cells, 0.90 mW for
4,028 cells against 0.62 mW for 4,088 at 65e9efc. 799 of them pad the feature slots' inputs, where
the derate raised the hold requirement to 63 ps. A larger macro clock advance (98 ps instead of 90)
built a byte-identical database: every early macro already takes its clock from the root net,
ahead of any advance, so the setting was reverted. The miss is listed, and ``make
GRADE=1g2_margin signoff-one`` on f0aa37b, with the row in place and the records compared, ended:

.. code-block:: text

   SIGNOFF OPEN spu_1g2_margin (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
   PASS leakage_slow standard cells 167.221 uW, at most 185.074 uW

with every own check passed: floorplan 52 of 52 (64.43%), Vt (570 SLVT cells, 1.0%), clocks 34 of
34, latency 4 cycles, scan (8 chains of 1,602 or 1,603 flops), both reset runs, LEF, views and the
slow ingest. The ring paths read +603.1 ps at SS.

=======================================  ==============  ==============  ==================
Figure                                   3.2 at 65e9efc  First build     Built at f0aa37b
                                         (run 42)        here
=======================================  ==============  ==============  ==================
power at the peak workload               110.97 mW       110.82 mW       111.05 mW
setup at SS, with the derate             +28.8 ps        +37.1 ps        +27.7 ps
hold at FF, with the derate              +9.2 ps         +9.3 ps         +9.1 ps
drop, VDD and VSS                        1.97%, 1.84%    1.96%, 1.84%    1.96%, 1.84%
register skew, SS and FF                 26.5, 19.0 ps   32.0, 34.9 ps   34.1, 37.0 ps
standard-cell leakage, SS                170.4 uW        157.7 uW        167.2 uW
SLVT cells                               764             404             570
scan chains whole                        yes             no (chain 6)    yes
=======================================  ==============  ==============  ==================

The shipped database
--------------------

The whole sign-off ran on 3.2's database of 65e9efc, in the checkout of the first section with
this commit's ``constraints/spu_electrical.sdc`` and ``tb/spu_tb.sv`` put in place (the lock
compared equal) and 3.2's patched copy made again, so that its bench ran with the lane count from
the build (``signoff run signoff/spu_1g2_margin.toml --record``, 04:19 to 04:40 UTC, alone)::

   SIGNOFF PASS spu_1g2_margin: 30 passed; not applicable: antenna, levels, faults, record
   power_mw=110.97 setup_slack_ns=0.02877 hold_slack_ns=0.009208 tile_cycles_full_width=261

The goals passed 6 of 6 and ``frozen`` held 3.1's ports, pins, pin order and outline. The record
was written in that checkout, not compared, and the project's own checks were not run on it again.
No port path ends at a macro, so its timing models are unchanged in substance by the derate; they
were not written again.

CI
--

``.ci/run`` in a fresh clone of f0aa37b with an empty HOME, at lower priority beside 3.2's
sign-off: 9 passed, 0 failed, 862 s (design 16, eco 42, place 41, eq 8, early 82, check-floorplan
4, grade 662, reach 3, model 4). The design step ran the slow-ingest and latency checks. Again in a
fresh clone of c6518bb, alone on the machine: 9 passed, 0 failed, 623 s (design 17, eco 44, place
42, eq 8, early 82, check-floorplan 3, grade 419, reach 4, model 4).

Partial tiles
-------------

The specification's table of partial tiles is the RTL's now: 40 tiles of one size back to back
with random keys, timed from the second tile's first beat to the last tile's, on release 3.2's RTL
at 833 ps, seed 1, in the four-state simulator. The test that queued them was a copy of the bench
outside the repository, with one task added that calls the bench's ``queue_tile`` and
``tile_rate``. A lone tile of 17 children gave its first parent 31 cycles after its last beat, and
one of 16 gave it after 16.

Checks
------

- ``make check-slow-ingest`` failed with the earlier bench (``FIGURE reduce_lanes 32``,
  ``BENCH PASS`` at 512.00 cycles a tile) and passes with the new one on every release.
- An audit of the bench and the checks for other figures taken from what they judge found one.
  The bench's latency floor counts from the first map record, which the design moves too, so
  extra output stages on both streams passed the bench in a copy with a wrapper of register
  stages. The bench is locked, so ``make check-latency``, which times parents from the slot read,
  now runs in CI on the release and on 3.2.

Not run: a clean checkout with an empty build folder for the whole sign-off, the whole sign-off of
the released databases with the derate (their ``slack`` check alone), and any repair of the
rebuilds of 2.1, 3.0, 3.1 and 4.0.
