Release 2.1 sign-off
====================

``make signoff`` ran on commit 3371fc2 in a fresh checkout with an empty build folder. It built and
signed off release 1.0, applied release 1.1's change and signed it off, built release 2.0 from
synthesis and signed it off, then built release 2.1 from synthesis, its views, and signed it off,
with the own checks and the ring path report after each sign-off. The whole run took 125
minutes on 15 cores with nothing beside it.

Verdicts::

   PASS  lock         3 of 3 items passed, 6 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         3 of 3 items passed, 6 s
   PASS  frozen       11 of 11 items passed, 319 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu_eco1: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 6 s
   PASS  frozen       4 of 4 items passed, 275 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu_1g2: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed, 6 s
   PASS  lock         3 of 3 items passed, 6 s
   PASS  frozen       4 of 4 items passed, 300 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS spu_1g2_lp: 31 passed; not applicable: antenna, levels, faults

An earlier attempt on commit d129f98, in a checkout whose parent folder held no lock (so sign-off's
``lock`` check was not applicable there), signed off 1.0, 1.1 and 2.0 and had passed every item of
2.1's sign-off up to routing when its machine was shut down; its 2.1 verdict was lost, and nothing
of it is counted here. The commits between d129f98 and 3371fc2 change the CI script's step times
and one review row.

Every own check passed on the four databases: floorplan (52 items each), Vt, clocks (34 items each),
latency, scan, both reset runs, LEF and views; on 2.1 also the leakage comparison against 2.0's
database of the same run (SS 216.6 to 185.1 uW, FF 15.1 to 12.5 uW, each flavour lower at both
corners). The records compared equal to ``runs/signoff.csv``: 1.0's and 1.1's with runs 11 and 13,
2.0's with run 20, 2.1's with run 27. 2.1's sign-off logged, among its figures, 46,022 synthesised
cells, sign-off's cell area 8,577.9 um2 (the run table takes the flow's report, 8,572.5 um2 for
54,761 cells), 56,372 timed endpoints and 261 cycles a tile.

=============================  ===============  ===============  ===============  ===============
Figure                         Release 1.0      Release 1.1      Release 2.0      Release 2.1
=============================  ===============  ===============  ===============  ===============
core period                    889 ps           889 ps           833 ps           833 ps
setup, func, SS                +46.4 ps         +46.4 ps         +32.9 ps         +27.6 ps
hold, func, FF                 +9.5 ps          +9.5 ps          +6.7 ps          +10.0 ps
power                          107.48 mW        107.49 mW        113.62 mW        110.73 mW
ring paths, port budgets       +684.7 ps        +684.6 ps        +608.5 ps        +584.4 ps
SLVT                           2.8%             2.8%             1.9%             1.7%
register skew, SS and FF       30.1, 24.7 ps    30.1, 24.7 ps    40.5, 36.5 ps    39.4, 34.7 ps
IR drop, worst rail            2.25%            2.25%            2.22%            2.20%
views, largest difference      1.7 ps           1.7 ps           0.6 ps           1.3 ps
=============================  ===============  ===============  ===============  ===============

The databases were compared byte for byte (sha256) with a build of commit d2e2263, the commit that
run 21 signed off, made from a clean checkout with an empty build folder before this run (the build
folders of run 21 were on a machine since replaced, and run 21 recorded no digests): release 1.0's
synthesised netlist, its routed DEF and final netlist; release 1.1's routed DEF and netlist; release
2.0's synthesised netlist, its routed DEF and netlist. All were equal, so 1.0, 1.1 and 2.0 rebuild as
they were signed off. Release 2.1's synthesised netlist, routed DEF and netlist were equal to run
27's.

Reference digests, for a later rebuild (sha256, first 16 hex digits)::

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

CI
--

``.ci/run`` ran alone after this run, in a fresh checkout of cd96af7 (this record's parent commit,
whose CI script installs pytest from the system's packages) with an empty home folder: 8 passed, 0
failed in 1,115 seconds (18.6 minutes). The first try, on 0100fda, stopped before its steps on this
machine: its Python is managed by the system, so pip would not install pytest, and cd96af7 fixed the
script. The steps on cd96af7:

===============  ==========
Step             Seconds
===============  ==========
design           238
eco              36
place            79
eq               14
early            159
check-floorplan  4
grade            574
model            6
===============  ==========

``design`` is mostly sign-off's mutants (237 s), and ``grade`` covers 2.0 and 2.1, each with its
patched copy, lock, design and bench, its flow through placement, ``--early``, the equivalence
check and the floorplan and scan checks. The checkout lay under a folder with no lock beside it, so
CI's lock items were not applicable there. Beside the earlier attempt on d129f98, and sharing the
machine with it at the lowest priority, CI passed on d129f98 (8 passed, 39.5 minutes) and on
3371fc2 (8 passed, 37.5 minutes).
