# Tarim-SPU

Tarim-SPU is the sparse 3-D max-pooling and stride unit of an automotive lidar NPU. It takes tiles
of up to 256 active voxels in hash order, one child a cycle, groups the children of each parent by
sorting their stride-shifted keys through a run sorter and a tree of two-input merge nodes, takes
the per-channel maximum of their 64 INT8 features, and emits one record per parent and one
child-to-parent record per child. A register ring on its own clock sets the strides and reads the
counters. The block is one flat ASAP7 layout with about 49,000 synthesised cells and 12 SRAM
macros, in two speed grades with the same outline and pins: 1.125 GHz (889 ps, releases 1.0 and
1.1) and 1.2 GHz (833 ps, release 2.0, and release 2.1 laid out again for power). Release 3.0 is
2.1 laid out again in a smaller outline, 345.9 x 115.3 um against 381.5 x 127.2 um, with 2.1's
ports and pin order. Release 3.1 is 3.0 with a change of function made in metal alone: INPUT_STALLS
no longer counts the wait for strides after a core reset. Release 4.0 is 3.1's function built again
from synthesis in 3.1's outline and pins, with the feature slots in eight 256x128 macros instead of
four 256x256, 16 macros in all. Release 3.2 is 3.1's function built again from synthesis with 3.0's
12 macros in 3.1's outline and pins, laid out for margin on drop, register skew and leakage; it is
the release that integration takes. The NPU places four copies.

![Routed block, 345.9 x 115.3 um](doc/images/spu_layout.png)

The picture is drawn by `make GRADE=1g2_margin picture` from the routed database that this commit
builds for release 3.2 (run 44, supplies hidden), whose macros stand where the shipped one's do. Feature columns for channels 0-31 and 32-63 stand at the west and east ends,
each with its two slot macros facing across the column's channel; the sorter, merge tree and map
logic fill the centre, with the key stores and map stores on the north edge and the output
buffers, with the record macros on top of them, on the south edge.

## Status

The SRAM macros' setup and hold checks now carry the 10% derate of their typical-only views, as
the specification counts them, and every release was timed again with it (run 44). The databases
released at the commits below keep positive slack in both modes at every corner. Where the worst
path ends at a macro input, setup fell by 5 ps: releases 1.0 and 1.1 +41.4 ps, 2.0 +27.9 ps, 3.0
and 3.1 +26.4 ps and 3.2 +28.8 ps, while 2.1 keeps +27.6 ps. Hold is unchanged but on 4.0, whose
hold falls to +3.3 ps at the high feature buffer's write data, under its goal of +5 ps. Every other
goal of the released databases holds.

The derate reaches synthesis, so at this commit `make` builds every release into a new database.
Each keeps its release's pins, which the release floorplan copies from `flow/spu_pins.def`.
`make signoff` on those databases (run 44) signed off 1.0, 1.1 and 2.0 again (SIGNOFF PASS, every
own check passed). The new databases of 2.1, 3.0, 3.1 and 4.0 miss goals and own checks, and
each miss stands with its figure in `signoff/pending`. 2.1 draws 111.32 mW with hold +2.9 ps, 3.0
and 3.1 have setup +15.9 ps and a register skew of 65.4 ps, 3.1's change needs two V5 vias, and 4.0
has hold +3.9 ps. Those releases stay as released at the commits that name them.

Release 3.2, release 3.1's function built again from synthesis with 3.0's 12 macros and laid out
for margin on drop, register skew and leakage, is signed off with the check derate and is the
release that integration takes. Release 3.2 is the database of commit 65e9efc. The whole sign-off
on it, in a checkout of 65e9efc with this commit's electrical constraints and bench put in place,
gives SIGNOFF PASS spu_1g2_margin: power 110.97 mW against the goal of 111.0 mW, setup +28.8 ps at
SS, hold +9.2 ps at FF, drop VDD 1.97% and VSS 1.84% against the goal of 2.2%, with its `frozen`
table on 3.1's routed DEF (run 44). Its own checks passed in run 43 and were not run again. The
database that this commit builds for 3.2 is another, since the derate enters every stage of the
flow. `signoff run` on it gives SIGNOFF OPEN spu_1g2_margin on its power goal alone, 111.05 mW,
listed in `signoff/pending`, with setup +27.7 ps, hold +9.1 ps and every own check passed (run
44). The commits after f0aa37b change documents, run records and one comment in `flow/closing.tcl`.
CI (`.ci/run` in a fresh clone of c6518bb with an empty HOME, nothing else running) passed 9 of 9
steps in 10.4 minutes (run 44).

Release 4.0, the feature slots in eight 256x128 macros, is not signed off. `signoff run` on its
database gives SIGNOFF OPEN (run 39): every check passes but the power goal of 111.0 mW, which it
misses at 125.17 mW, because each macro instance draws 3.36 mW of Liberty clock pin energy and
leakage besides its stated figure and 4.0 has four more instances than 3.0. That goal and one item
of the project's clock check, a macro clock pin 3.0 ps after the latest register, stood in
`signoff/pending` until run 44, which lists the misses of the database built at this commit. Release 4.0 is commit 3a07ca7: `make signoff` on it, in a clean checkout with an
empty build folder, rebuilt and signed off releases 1.0 to 3.1 as before (SIGNOFF PASS, records
compared, every own check passed, databases byte-identical to run 37's), then built release 4.0 from
synthesis and signed it off with its record compared (SIGNOFF OPEN on the listed power goal), and
its own checks passed but the listed clock item, so the run ended with a failure (run 40, 172
minutes). Its database was byte-identical to run 39's, and again in run 43. The commits after
3a07ca7 change only documents, run records and the README picture. CI (`.ci/run` in a fresh clone of 863cc0d with an
empty HOME, nothing else running) passed 9 of 9 steps in 12.1 minutes, under the 20 minutes aimed
at (run 40).

Release 3.1, release 3.0 with INPUT_STALLS changed by a metal-only change, is signed off. Release
3.1 is commit 62ebe9e: `make signoff` on it, in a clean checkout with an empty build folder,
rebuilt and signed off releases 1.0 to 3.0 as before, applied 3.1's change to the rebuilt 3.0
database and signed it off (`SIGNOFF PASS spu_1g2_compact_eco2`, with its `frozen` table on 3.0's
routed DEF and its goals on cells, nets rerouted, power, setup and hold), all six with their
recorded figures compared, and every own check passed on all six databases (run 37, 135 minutes).
The databases of 1.0 to 3.0 were byte-identical (sha256) to run 34's, and 3.1's to run 36's. The
commits after 62ebe9e change only run records and the README. CI (`.ci/run` in a fresh clone of 62ebe9e with an empty HOME, nothing else running) passed
9 of 9 steps in 10.5 minutes, under the 20 minutes aimed at (run 37).

Release 3.0, release 2.1 laid out again in the compact outline, is signed off. Release 3.0 is
commit 3d1885e: `make signoff` on it, in a clean checkout with an empty build folder, rebuilt and
signed off releases 1.0, 1.1, 2.0 and 2.1 as before and built release 3.0 from synthesis and signed
it off (`SIGNOFF PASS spu_1g2_compact`, with its goals on power, setup, hold and die area), all five
with their recorded figures compared, and every own check passed on all five databases (run 34,
131 minutes). The databases of 1.0 to 2.1 were byte-identical (sha256) to run 28's, and 3.0's to run
32's. The commits after 3d1885e change documents and run records, and one comment in
`flow/settings_1g2_compact.tcl`; no setting, script, constraint or RTL changed.

Release 2.1, the 1.2 GHz grade laid out again for power, is commit 3371fc2: `make signoff` on it, in a clean checkout with an empty build folder, rebuilt
release 1.0 from synthesis and signed it off (`SIGNOFF PASS spu`), applied release 1.1's change and
signed it off (`SIGNOFF PASS spu_eco1`), built release 2.0 from synthesis and signed it off
(`SIGNOFF PASS spu_1g2`), and built release 2.1 from synthesis and signed it off (`SIGNOFF PASS
spu_1g2_lp`, with its goals on power, setup and hold), all four with their recorded figures
compared, and every own check passed on all four databases (run 28 in [runs/](runs/runs.rst),
125 minutes). The databases of 1.0, 1.1 and 2.0 were byte-identical (sha256) to a build of
release 2.0's commit d2e2263, and 2.1's to run 27's. The commits after 3371fc2 change only
documents, run records, how CI installs pytest, a simulation check on the surviving ingest mutant
with its CI step (run 29), and then release 3.0, whose changes to shared flow scripts leave the
earlier releases' databases byte-identical (run 34).

Release 2.1 keeps release 2.0's RTL with 2.0's patches and adds its own in `lp/`: clock gates on
the merge nodes' records, each counter and the counter snapshot, and REVISION 0x00000300. Its
power at the peak workload is 110.73 mW against 2.0's 113.62 mW, with setup +27.6 ps at SS, hold
+10.0 ps at FF, register skew 39.4 ps and leakage below 2.0's at both corners (runs 27 and 28).

Release 2.0 is commit d2e2263 (run 21). It is the frozen RTL with release 1.1's REVISION patch and
a patch of the grade's own (`grade/`: eight revision inverters, REVISION 0x00000200), synthesised at 833 ps and laid out again
inside the outline and pins of release 1.1, which sign-off's `frozen` check holds. Timing closed at
833 ps without a change to the RTL's pipeline; the drop, on its limit when release 1.1 was timed at
833 ps (run 16), closed with M5 straps over the middles of the two output record macros (runs 18 to
20). Releases 1.0 and 1.1 stay as they were: after the flow's changes for the grade, release 1.0's
synthesised netlist, every stage's DEF and its final netlist were byte-identical (sha256) to those
of run 15, built from a clean checkout of commit 87d6c58 and again in run 21; release 1.1's routed
DEF was byte-identical to run 15's as well.

Release 1.1 is commit 9a413a5, and release 1.0 commit 0605f79; releases are named by commit, since
the repository carries no tags. Release 1.1 added a read-only REVISION register on the ring (0x08,
0x00000101) to the routed 1.0 database by a metal-only change: 19 spare gates in 8 spare groups
rewired and 44 nets routed again (run 13). The RTL is frozen as of commit 8582061 and the die with
it at 381.510 x 127.170 um (core 377.190 x 122.850 um); the leaves' third staged record came later,
for a failing bench run (design review case F2). Later changes are patches in `eco/`, `grade/`
and `lp/`, applied to a copy in the build folder.

## Targets and results

Each shipped database has its own column, each figure naming its run, and the first two rows give
that database timed with the macros' check derate and the sign-off of the database that `make`
builds for the release at this commit. Timing is at SS 0.63 V 100 C
for setup and FF for hold, with 5% OCV, 27 ps and 8 ps uncertainty, and extracted parasitics. Power
and IR drop are at SS. Paths through the SRAMs rest on their typical-only views with a 10% derate on
their delays and on their setup and hold checks, and the SRAM power on the stated per-macro figures and the views' Liberty power, so those figures
are estimates.

| Target | Limit | Release 1.1, 1.125 GHz | Release 2.0, 1.2 GHz | Release 2.1, 1.2 GHz for power | Release 3.0, compact outline | Release 3.1, metal change on 3.0 | Release 4.0, slot banks | Release 3.2, margin | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock with the macros' check derate, shipped database | setup and hold slack at least 0 | setup +41.4 ps, hold +9.5 ps (run 44) | setup +27.9 ps, hold +6.7 ps (run 44) | setup +27.6 ps, hold +10.0 ps (run 44) | setup +26.4 ps, hold +9.3 ps (run 44) | setup +26.4 ps, hold +9.3 ps (run 44) | setup +34.9 ps, hold +3.3 ps, under its +5 ps goal (run 44) | setup +28.8 ps, hold +9.2 ps (run 44) | sign-off `slack` |
| Database built at this commit, with the derate | SIGNOFF PASS | SIGNOFF PASS, every own check passed (run 44) | SIGNOFF PASS, every own check passed (run 44) | power 111.32 mW and hold +2.9 ps over their goals, three macro clocks early; listed (run 44) | setup +15.9 ps under its goal, register skew 65.4 ps; listed (run 44) | 3.0's misses and two V5 vias in the change; listed (run 44) | power 125.98 mW and hold +3.9 ps, two macro clocks early, leakage over 3.0's; listed (run 44) | power 111.05 mW against 111.0 mW; listed (run 44) | `make signoff` |
| Core clock, `func` | 889 ps; 833 ps for 2.0 to 4.0 and 3.2 | setup +46.4 ps (SS), hold +9.5 ps (FF), runs 15 and 21 | setup +32.9 ps (SS), hold +6.7 ps (FF), runs 20 and 21 | setup +27.6 ps (SS), hold +10.0 ps (FF), runs 27 and 28 | setup +31.4 ps (SS), hold +9.3 ps (FF), run 32 | setup +31.4 ps (SS), hold +9.3 ps (FF), run 36 | setup +34.9 ps (SS), hold +6.6 ps (FF), run 39 | setup +30.7 ps (SS), hold +9.2 ps (FF), run 42 | sign-off `slack` |
| Ring clock, `func` | 4.0 ns | worst ring path +684.6 ps against the port budgets; flit register +1,650.8 ps (run 15) | worst ring path +608.5 ps against the port budgets; flit register +1,706.8 ps (run 20) | worst ring path +584.4 ps against the port budgets; flit register +1,733.8 ps (runs 27 and 28) | worst ring path +603.6 ps against the port budgets; flit register +1,708.1 ps (run 32) | worst ring path +603.6 ps against the port budgets; flit register +1,708.1 ps (run 36) | worst ring path +574.0 ps against the port budgets; flit register +1,698.5 ps (run 39) | worst ring path +601.6 ps against the port budgets; flit register +1,701.1 ps (run 42) | `make ring-paths` |
| Scan shift, `shift` | 10 ns | setup +4.27 ns, hold +9.5 ps (run 15) | setup +4.32 ns, hold +6.7 ps (run 20) | setup +4.34 ns, hold +10.0 ps (runs 27 and 28) | setup +4.32 ns, hold +9.3 ps (run 32) | setup +4.32 ns, hold +9.3 ps (run 36) | setup +4.31 ns, hold +6.6 ps (run 39) | setup +4.31 ns, hold +9.2 ps (run 42) | sign-off `slack` |
| Power at the peak workload, SS | at most 111.0 mW for 2.1 to 4.0 and 3.2 | 107.5 mW (run 15) | 113.62 mW (run 20) | 110.73 mW (runs 27 and 28) | 110.94 mW (run 32) | 110.94 mW (run 36) | 125.17 mW, goal missed and listed: 16 macro instances at 3.36 mW of Liberty power each (run 39) | 110.97 mW (run 42) | sign-off `power`, goal |
| Standard-cell leakage, SS and FF | no higher than 2.0's for 2.1; 3.0's reported against 2.1's; 4.0's at SS no higher than 3.0's; 3.2's at SS no higher than 2.1's | not measured | 216.6 uW and 15.1 uW (run 23) | 185.1 uW and 12.5 uW (runs 27 and 28) | 224.0 uW and 16.9 uW, reported (run 32) | 224.0 uW and 16.9 uW, 3.0's cells, reported (run 36) | 182.7 uW and 12.0 uW; SS held at 3.0's (run 39) | 170.4 uW and 11.0 uW; SS held at 2.1's (run 42) | `make GRADE=1g2_lp check-leakage` |
| Throughput, peak workload | 272 cycles a tile | 261.1 cycles a tile random, 268.25 in blocky key order (run 15) | 261 cycles random, 265.75 blocky (run 20) | 261 cycles random, 265.75 blocky (runs 27 and 28) | 261 cycles random, 265.75 blocky (run 32) | 261 cycles random, 265.75 blocky (run 36) | 261 cycles random, 265.75 blocky (run 39) | 261 cycles random, 265.75 blocky (run 42) | bench `test=workload` |
| Parent latency after the last feature read | 6 cycles | 4 cycles | 4 cycles | 4 cycles (runs 27 and 28) | 4 cycles (run 32) | 4 cycles (run 36) | 4 cycles (run 39) | 4 cycles (run 42) | `make check-latency` |
| Static IR drop at peak power (3% at 1.25 x peak) | 2.4%; 2.2% for 3.2 | VDD 2.19%, VSS 2.25% at 107.5 mW; 2.73% and 2.81% at 1.25 x (run 15) | VDD 2.22%, VSS 1.96% at 113.6 mW; 2.78% and 2.44% at 1.25 x (run 20) | VDD 2.20%, VSS 1.94% at 110.7 mW; 2.75% and 2.42% at 1.25 x (runs 27 and 28) | VDD 2.36%, VSS 2.05% at 110.9 mW; 2.95% and 2.56% at 1.25 x (run 32) | VDD 2.36%, VSS 2.05% at 110.9 mW; 2.95% and 2.56% at 1.25 x (run 36) | VDD 1.96%, VSS 2.06% at 125.2 mW; 2.45% and 2.58% at 1.25 x (run 39) | VDD 1.97%, VSS 1.84% at 111.0 mW; 2.46% and 2.30% at 1.25 x; goal 2.2% (run 42) | sign-off `ir`, `power` |
| SLVT share of instances | 25% | 2.8% (run 15) | 1.9% (run 20) | 1.7% (runs 27 and 28) | 2.7% (run 32) | 2.7% (run 36) | 1.6%, 848 cells (run 39) | 1.4%, 764 cells (run 42) | `make check-vt` |
| Starting utilisation | 53%; 64% for 3.0 and 3.2 (its die area sets it), 64.5% for 4.0 | 53.39% at the floorplan | 52.69% at the floorplan | 52.68% at the floorplan (runs 27 and 28) | 64.44% at the floorplan (run 32) | 3.0's floorplan, no cell moved (run 36) | 64.62% at the floorplan, in 3.0's die (run 38) | 64.42% at the floorplan, in 3.0's die (run 42) | `make check-floorplan` |
| Signal routing | M1 to M7 | M2 to M7 used; supplies to M9 | the same | the same (runs 27 and 28) | the same (run 32) | the same; the change's wires on M1 to M5 (runs 35 and 36) | the same (run 39) | the same (run 42) | sign-off `routing` |
| DRC and LVS | clean | 0 markers beyond a stock block's; LVS clean (run 15) | the same (run 20) | the same (runs 27 and 28) | the same (run 32) | the same (run 36) | the same (run 39) | the same (run 42) | sign-off `drc`, `lvs` |
| Cells (planned size) | about 48,000 | 49,660 synthesised (1.0); 60,353 placed with scan, tree, repair and 364 spares | 46,287 synthesised at 833 ps; 55,322 placed with 462 spares (run 20) | 46,022 synthesised at 833 ps; 54,761 placed with 462 spares (runs 27 and 28) | 46,021 synthesised at 833 ps; 55,519 placed with 62 spare groups, by the flow's count (run 32) | 3.0's cells, none added, removed, moved or resized; 7 nets rerouted (run 36) | 45,855 synthesised at 833 ps, 16 macros; 54,397 placed with spares, by the flow's count (run 39) | 46,399 synthesised at 833 ps; 55,817 placed with spares, by the flow's count (run 42) | sign-off `size` |
| Clock skew | none stated; the clock check holds registers within 41.6 ps | registers 30.1 ps at SS, 24.7 ps at FF (run 11) | registers 40.5 ps at SS, 36.5 ps at FF (run 20) | registers 39.4 ps at SS, 34.7 ps at FF (runs 27 and 28) | registers 40.8 ps at SS, 29.7 ps at FF (run 32) | registers 40.8 ps at SS, 29.7 ps at FF (run 36) | registers 39.3 ps at SS, 30.3 ps at FF; one macro clock pin 3.0 ps after the latest register, listed (run 39) | registers 26.5 ps at SS, 19.0 ps at FF, every macro item met (run 42) | `make check-clocks` |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% (runs 27 and 28) | 100% and 100% (run 32) | 100% and 100% (run 36) | 100% and 100% (run 39) | 100% and 100% (run 42) | sign-off `coverage` |
| Mutants | 85% all, 70% control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 (runs 27 and 28) | 30 of 30, 19 of 20 (run 32) | 30 of 30, 19 of 20 (run 36) | 30 of 30, 19 of 20 (run 39) | 30 of 30, 19 of 20 (run 42) | sign-off `mutants` |
| Outline and pins | those of 1.1 for 2.0, of 2.0 for 2.1; for 3.0 a 3:1 die of at most 40,000 um² and 2.1's pin order | frozen at RTL freeze | ports, pins, pin order and outline equal to 1.1's | ports, pins, pin order and outline equal to 2.0's (runs 27 and 28) | die 345.870 x 115.290 um (39,875 um², at most 40,000); ports and pin order equal to 2.1's (run 32) | 3.0's ports, pins, outline, placement, base layers, clock tree and V5 to M9 (run 36) | 3.1's ports, pins, pin order and outline (run 39) | 3.1's ports, pins, pin order and outline (run 42) | sign-off `frozen` |
| REVISION register | per release | 0x00000101 | 0x00000200, metal bits from eight inverters | 0x00000300, metal bits from the same eight inverters | 0x00000400, metal bits from the same eight inverters | 0x00000401, bit 0 from its inverter moved to a tie-low net | 0x00000500, metal bits from the same eight inverters | 0x00000600, metal bits from the same eight inverters | bench, in each configuration |

Flat timing across a hierarchy does not apply, because `spu` is one level.

## Release 3.2

Release 3.2 is release 3.1's function, INPUT_STALLS by 3.1's rule included, with 3.0's 12 macros,
built again from synthesis in 3.1's outline, pins and bumps, and REVISION 0x00000600. Its files
are the patches in `margin/` on top of 3.0's patches and 3.1's change, the flow settings
`flow/settings_1g2_margin.tcl` (read after 3.0's), the sign-off configuration
`signoff/spu_1g2_margin.toml` (3.0's limits, a `[frozen]` table on 3.1's routed DEF for ports,
pins, pin order and outline, and goals on power, setup, hold and a drop of 2.2%) and the timing
models in `views/1g2_margin/`, which are those of the database that this commit builds (the shipped
database's are at 65e9efc). `make GRADE=1g2_margin views` builds it into `build/spu_1g2_margin`.
The specification's section "Release 3.2, margin" gives its targets, the floorplan notes' section
"Release 3.2" the plan, and the integration notes' section "Release 3.2, margin" its views, hold
arcs, power, drop and leakage.

- Run 41 read 3.1 and 4.0 with four new reports (`make drop-map`, `hold-groups`, `vt-slack`,
  `clock-groups`). 4.0's hold cells, SLVT count and leakage lie within the scatter of 3.0's own
  synthesis placed at seeds 2 and 3 (2,159 to 2,665 hold cells, 730 to 829 SLVT cells, 186 to 191
  uW), and 3.1 carries 3.0's seed-1 placement at the far end of it. So the slot banks did not make
  those gains. The drop gain came from 4.0's straps and centre arrangement, and the skew gain from
  its tree settings, both of which 3.2 takes without the banks.
- The map stores hang from the north edge and the record macros sit on the output buffers. Over the
  record macros and the map stores every gap between core M5 straps gets a strap, and each record
  macro keeps a pair of both nets over its middle. The drop reads VDD 1.97% and VSS 1.84% against
  3.1's 2.36% and 2.05% (layouts C to G, run 42).
- With 3.0's tree 3.2's registers spread over 46 to 48 ps at three seeds, the ingest gates 24 to 30
  ps ahead of the mean. Tuning those gates towards the mean took 2,360 more hold cells onto the
  input paths and still spread 49.1 ps, and sizing the leaves again spread 53.9 ps. With 4.0's tree
  settings the spread is 26.5 ps at SS, and every macro item of the clock check passes (run 42).
- Leakage 170.4 uW at SS against 2.1's 185.1 uW, held by `make GRADE=1g2_margin check-leakage`;
  764 SLVT cells; 4,088 hold cells drawing 0.62 mW (3.1: 4,137 and 0.92 mW).
- A review of the plan gave rows M1 to M8 of the [design review](doc/design_review.rst).
- With the macros' check derate the shipped database keeps setup +28.8 ps and hold +9.2 ps (run
  44). The database that this commit builds takes the derate into every stage of the flow. Its
  first build lost chain 6 of the scan at a clock inverter that placement repair had put on the
  chain, which the scan reorder did not follow, and the reorder now does. With every chain whole it
  reads setup +27.7 ps, hold +9.1 ps and 111.05 mW, 0.05 mW over the goal (run 44).

Targets of the release, measured by the project's scripts and by sign-off (runs 40 to 44):

| Target | Release 3.1 | Release 4.0 | Release 3.2 | Release 3.2 built at this commit |
| --- | --- | --- | --- | --- |
| Standard-cell leakage at SS, at most 2.1's 185.1 uW | 224.0 uW | 182.7 uW | 170.4 uW | 167.2 uW |
| Register skew at SS, within 41.6 ps, every macro item met | 40.8 ps | 39.3 ps, one macro item failed | 26.5 ps | 34.1 ps (37.0 ps at FF) |
| Hold buffers and their power | 4,137, 0.92 mW | 2,598, 0.56 mW | 4,088, 0.62 mW | 4,028, 0.90 mW |
| SLVT cells | 1,486 | 848 | 764 | 570 |
| Drop at peak, VDD and VSS (goal 2.2%) | 2.36%, 2.05% | 1.96%, 2.06% | 1.97%, 1.84% | 1.96%, 1.84% |
| Drop at 1.25 x peak (goal 2.75%) | 2.95%, 2.56% | 2.45%, 2.57% | 2.46%, 2.30% | 2.45%, 2.30% |
| Worst place of the drop | low record macro (163.2, 47.4) | high record macro (207.7, 52.2) | low record macro (148.6, 52.2) | low record macro (148.6, 52.2) |
| Power at the peak workload, at most 111.0 mW | 110.94 mW | 125.17 mW | 110.97 mW | 111.05 mW, listed |
| Setup at SS and hold at FF with the check derate (goals +25 ps, +5 ps) | +26.4 ps, +9.3 ps | +34.9 ps, +3.3 ps | +28.8 ps, +9.2 ps | +27.7 ps, +9.1 ps |

Open items of release 3.2:

- The database that this commit builds misses its power goal by 0.05 mW (111.05 mW, listed in
  `signoff/pending`). With the check derate a macro input needs 63 ps of hold at FF, 799 hold cells
  pad the feature slots' inputs, and the hold cells draw 0.28 mW more than in the shipped database.
  The feature slots already take their clock from the root net, so a larger macro clock advance
  cannot help. Not tried: removing or resizing hold cells by ECO.
- The shipped database is within its power goal by 0.03 mW. The deeper clock tree draws 0.50 mW
  more than 3.1's, and the hold buffers and leakage give back about as much.
- The deeper tree puts the ingest unit's gated registers at the registers' mean, where 3.0's tree held
  them 19 to 24 ps ahead of it, and the paths from the `vox_` ports took 2,200 hold cells. Hold cells
  fell only from 4,137 to 4,088.
- The skew margin rests on the placement: 3.2's settings at seeds 2 and 3 spread the registers over
  42.7 and 30.2 ps, so seed 2 would fail the clock check's 41.6 ps, with the gather unit's high
  column gates 20 ps late; its leakage is 184.5 uW, 0.6 uW under 2.1's (run 42, flow runs).
- The input hold arcs at FF grow by up to 11 ps (`ring_rst_n`) with the longer clock tree
  (integration notes).
- The bench's parent latency floor counts from the first map record, which the design moves as
  well, so extra output stages on both streams pass the bench. The bench is locked, and `make
  check-latency`, which counts from the slot read, stands in on every release and in CI.
- The bench reads the lane count from `+reduce_lanes`, which nothing ties to the RTL's
  `REDUCE_LANES`: a run of a 32-lane build must give both.
- The specification's partial-tile periods come from a copy of the bench outside the repository
  with one added task (run 44); no test in the repository measures them.
- Carried: the surviving control mutant 108, the stuck-at faults of the spare gates (not run), the
  routing stage's constraint re-read after extraction (not measured), the starting utilisation
  above 53%, and 4.0's power goal and macro clock item.

## Release 4.0

Release 4.0 is release 3.1's function, INPUT_STALLS by 3.1's rule included, built from synthesis in
3.1's outline, pins and bumps with the feature slots in eight 256x128 macros (`fakeram_256x128`)
instead of four 256x256, each slot half in two banks of 16 channels, and REVISION 0x00000500. Its
files are the patches in `slot128/` on top of 3.0's patches and 3.1's change, the flow settings
`flow/settings_1g2_slot128.tcl` (read after 3.0's), the sign-off configuration
`signoff/spu_1g2_slot128.toml` (its limits, 3.0's bump feed points, a `[frozen]` table on 3.1's
routed DEF for ports, pins, pin order and outline, and goals on power, setup and hold) and the timing
models in `views/1g2_slot128/`. `make GRADE=1g2_slot128 views` builds it into
`build/spu_1g2_slot128`. The specification's section "Release 4.0, slot banks" gives the banks and
the power budget, the floorplan notes' section "Slot banks" derive the arrangement, and the
integration notes' section "Release 4.0, the slot banks" give its views, hold arcs, power, drop and
leakage.

- Each bank pair, bank b of both slots, faces across a 14.04 um channel of its own, the narrowest
  that keeps taps, where the half column that reduces those 16 channels stands. A column is two
  pairs, 5.78 um wider than 3.0's, and the centre gives up the 11.56 um. In the narrower centre the
  record macros on top of the map stores stood 9.43 um apart, pin edge to pin edge (floorplan check
  failed), so the map stores hang from the north edge and the record macros sit on the output
  buffers (run 38).
- On 3.0's arrangement the VDD drop read 2.53% at the record macro. With M5 straps at half pitch
  over the record macros and the map stores it reads 1.96%, and VSS 2.06% (runs 38 and 39).
- With 3.0's tree settings the registers spread over 43.2 ps. At the libraries' own slew target
  they spread over 39.3 ps, and two macros whose early clock could only come from the root stay at
  their leaves (ten trials, run 39).
- `make GRADE=1g2_slot128 check-wrong-bank` runs the workload with channels 16 to 31 read from the
  bank of channels 0 to 15 and passes only because the bench fails at channel 16. Mutants 30 of 30
  and 19 of 20, coverage 100% (run 39).
- A review of the plan gave rows B1 to B4 of the [design review](doc/design_review.rst).

Targets of the release, measured by the project's scripts on 4.0 against 3.0 (run 39):

| Target | Release 3.0 | Release 4.0 |
| --- | --- | --- |
| Standard-cell leakage at SS, at most 3.0's | 224.0 uW | 182.7 uW (2.1: 185.1 uW) |
| SLVT cells | 1,486 | 848 |
| Hold buffers | 4,137, 0.92 mW | 2,598, 0.56 mW |
| Worst slot-to-reducer path at SS (`make slot-paths`) | +435.7 ps | +503.6 ps |
| Gcell edges at capacity over the slot macros and under the columns (`make slot-congestion`) | 14, fullest 120% | 146, fullest 200% (2 of 1 tracks) |
| Register skew at SS, within 41.6 ps | 40.8 ps | 39.3 ps |
| Starting utilisation, against 53% | 64.44% | 64.62% |

The banks did not ease the slot-to-reducer paths, which had 435.7 ps of setup slack on 3.0 already:
a reduce column half reads its bank's read data across its own channel, as a column did across
its one channel. Leakage, SLVT cells and hold cells fell. Whether the banks or 4.0's other changes
(the centre's arrangement, the clock tree's settings) made that difference was not measured: no
layout of 3.0 with 4.0's clock tree settings was made.

Open items of release 4.0:

- Power at the peak workload is 125.17 mW against the goal of 111.0 mW, 14.2 mW over. The kit's
  views give every macro the same clock pin energy whatever its size, and sign-off adds each
  instance's Liberty power (3.36 mW here) to its stated figure, so the four more instances add 13.3
  mW. No layout can recover that from the 23.88 mW of standard cells. Listed in `signoff/pending`.
- The clock pin of the output buffer of the high features arrives 3.0 ps after the latest register
  at SS, where the clock check wants a macro at its leaf inside the registers' spread. Clocking it
  early from the root puts it 3.7 ps beyond the early bound instead (run 39). Listed in
  `signoff/pending`, and `make signoff`'s own checks report it as failed.
- The paths into the slot macros lost setup slack, +57.5 against +164.1 ps, since each address and
  enable now reaches eight macros. Hold at FF is +6.6 ps against the +5 ps kept.
- The global route is fuller over the low column (138 gcell edges at capacity against 14 on 3.0),
  where the reduced features of both low banks and the sorter's cells under the column meet the gap
  to the output buffer. Detailed routing leaves no violation.
- The input hold arcs at FF grow by up to 36 ps (`rst_n`) with the longer clock tree: a top must
  give them that much more margin (integration notes).
- Carried from earlier releases: the surviving control mutant 108, the stuck-at faults of the spare
  gates (not run), the routing stage's constraint re-read after extraction (not measured), and the
  starting utilisation above 53%.

## Release 3.1

Release 3.1 is release 3.0 with one change of function, made on 3.0's routed database from spare
gates and wires alone, so that 3.0's base-layer masks are kept. INPUT_STALLS counts a stall only
once the core holds its strides, so the cycles after a core reset in which the core waits for them
no longer count but for the one in which they arrive, and REVISION reads 0x00000401 (base layers 4,
metal change 1). The [interface](doc/interface.rst), section "Register map", gives the rule per
release with the cases around resets and stride writes, and the specification's section "Release
3.1, input stalls" gives the plan. Its files are `eco/eco2_rtl.patch` and `eco/eco2_bench.patch`
on top of 3.0's patches, the change script `eco/eco2.tcl`, the sign-off configuration
`signoff/spu_1g2_compact_eco2.toml` (3.0's limits and bump feed points, a `[frozen]` table on 3.0's
routed DEF and goals on cells, nets rerouted, power, setup and hold) and the timing models in
`views/1g2_compact_eco2/`. `make GRADE=1g2_compact ECO_NAME=eco2 views` builds it into
`build/spu_1g2_compact_eco2`.

- The event register's D input now takes a spare NOR2 of the old event, through a spare inverter,
  and the stride register's QN: both gates from `spare_1_3`, the free group nearest to the event
  register (8.9 um). Bit 0's revision inverter takes the tie-low net of `spare_1_0`, 8.8 um away.
  Seven nets are rewired (run 35).
- The change renews 9 masks, M1 to M5 and V1 to V4, against 13 for release 1.1's change. The
  router's incremental session keeps the wires of a net that loses a pin but those that reach the
  pin, and the global route is held to M5, the highest layer of the wires that go. Drawing the
  nets whole took the long D net to M6 and M7 in two trials, whatever its global route's layers
  (run 35).
- The 3.1 bench keeps INPUT_STALLS by 3.1's rule in every counter read, and the core reset test
  ends with an exact read after a wait through a core reset and back-pressure (`test=input_stalls`
  runs it alone). On 3.0's RTL it fails: "INPUT_STALLS read 441, expected exactly 411" (run 35).
- 3.1's final netlist is proved equal to its RTL, and 3.0's final netlist is found not equal to it
  (`make GRADE=1g2_compact ECO_NAME=eco2 eq-final eq-base-differs`, run 35). Sign-off's `frozen`
  check holds ports, pins, pin order, outline, placement, base layers, the clock tree and V5 to M9
  unchanged, with no cell added, removed, moved or resized and 7 nets rerouted (run 36).
- A review of the plan gave rows S1 to S8 of the [design review](doc/design_review.rst).

Open items of release 3.1:

- 3.0's open items hold, since a metal-only change cannot move them: the starting utilisation of
  64.44% against the requirements' 53%, leakage above 2.1's (224.0 against 185.1 uW at SS, 1,486
  SLVT cells against 930) reported and not held, 4,137 hold cells (0.92 mW), and the VDD drop
  (2.36% against 2.4%), register skew (40.8 against 41.6 ps) and power (110.94 against 111.0 mW)
  close to their bars.
- The arrival cycle counts once by design: `vox_ready` is registered and rises one cycle after the
  core takes its strides, and a spare group holds no flip-flop that could delay the term.
- Not run: stuck-at faults of the spare gates (the two now in use are in the event register's scan
  capture path, but no fault run was made), the unbounded proof of control mutant 108 (it survives
  again on 3.1, and `make ingest-hold-reach` still finds no cycle in which it could differ), the
  routing stage's re-read of its constraints after an extraction (read, not measured), a
  per-layer comparison of the GDS files, and the change script with seeds other than 1.

## Release 3.0

Release 3.0 is release 2.1 laid out again from synthesis in a 3:1 outline of at most 40,000 um²,
for a smaller place in the NPU floorplan: 2.1's patches and its own in `compact/` (REVISION
0x00000400), a flow-only constraint that takes 2.1's (`constraints/spu_1g2_compact_flow.sdc`), flow
settings (`flow/settings_1g2_compact.tcl`), its sign-off configuration
(`signoff/spu_1g2_compact.toml`, with a `[frozen]` table on 2.1's routed DEF for the ports and their
order, and goals on power, setup, hold and die area), its bump feed points
(`flow/power_sources_1g2_compact.toml`) and its timing models in `views/1g2_compact/`. The
[floorplan notes](doc/floorplan.rst), section "Compact derivative", derive the outline and place the
macros and pins, and the [integration notes](doc/integration.rst) give its views, pins, bumps,
power, drop and leakage.

- The die is 345.870 x 115.290 um (39,875 um²), the largest 3:1 die of whole rows within the
  goal. 2.1's centre held 69% of its cells, and its column channels about 10% of their area, so the
  centre keeps its width and arrangement and the column channels narrow from 40.5 to 22.68 um. A
  floorplan that kept the channels and moved the map stores to the north edge failed by 20.9 ps at
  placement (run 31).
- Placement runs at a density of 0.70, which keeps the sort logic around the key stores. The tree
  builder's skew limit is 52 ps, which it asked for, and its leaves aim at 50 ps of slew, which
  takes the tree from eight levels to six: register skew 47.9 to 40.8 ps and power 111.4 to 110.94
  mW (run 32).
- Every port keeps its edge, layer and place in 2.1's order. The pins over each span between the
  slot macros' edges moved with the span, and the west pins spread over the shorter edge.
- The feeding bumps are 2.1's 14 sites with the same nets.
- A review of the plan gave rows C1 to C12 of the [design review](doc/design_review.rst).
- The change script of release 1.1 now reads its extraction back before its own timing report,
  which had shown hold at -39.0 ps where finish gives +10.1 ps and sign-off +9.5 ps; 1.1's databases are
  unchanged (runs 33 and 34).

Open items of release 3.0:

- The starting utilisation is 64.44%, against the requirements' 53%: the die area sets it, and at
  53% the core alone would need 46,086 um². The floorplan check holds 3.0 to 64%.
- Several figures stand close to their bars: the VDD drop is 2.36% against 2.4% (0.2 mV under), at
  the west record macro, whose VDD strap stands 0.349 um from its middle; register skew is 40.8 ps
  against 41.6 ps; power is 110.94 against 111.0 mW.
- Leakage is higher than 2.1's, 224.0 against 185.1 uW at SS and 16.9 against 12.5 uW at FF, with
  1,486 SLVT cells against 930. 3.0 reports it against 2.1's and does not hold it.
- The slower clock edges took the hold cells from 3,075 to 4,137 (0.92 mW).
- Setup at SS is +31.4 ps, 6.4 ps above the +25 ps kept. Down-sizing by slack was not tried.
- Still not run, as for 2.1: a metal-only change on the spare gates as a project target, the
  stuck-at faults of the spare gates, and a proof of the surviving control mutant.

## Release 2.1

Release 2.1 is the 1.2 GHz grade laid out again from synthesis for less power at the peak
workload, with the function, ports, pins, outline, period, limits and sign-off constraints of
release 2.0: 2.0's patches and its own in `lp/` (38 clock gates, REVISION 0x00000300), a flow-only
constraint (`constraints/spu_1g2_lp_flow.sdc`), flow settings (`flow/settings_1g2_lp.tcl`), its
sign-off configuration (`signoff/spu_1g2_lp.toml`, with a `[frozen]` table on 2.0's routed DEF and
goals on power, setup and hold) and its timing models in `views/1g2_lp/`. `make GRADE=1g2_lp
views` builds its GDS, LEF, netlist, SPEF and SDC into `build/spu_1g2_lp`, and the [integration
notes](doc/integration.rst) give its view differences, power, drop and leakage.

- Power at the peak workload fell from 113.62 to 110.73 mW (run 27), 2.89 mW off the standard
  cells' 25.59 mW: clock gates on the merge nodes' records, each counter and the counter
  snapshot, each with its group's reset in its enable (registers and tree -1.88 mW); hold cells
  from 3,244 to 2,685 and 1.16 to 0.35 mW, with the kit's delay cells and the input paths padded
  once on extracted wires; and logic cells moved back to RVT where every path keeps 30 ps on the
  global routes (-0.13 mW, leakage at SS 216.6 to 185.1 uW). The analysis, the budget and each
  attempt are in runs 23 to 27 and the specification's section "Release 2.1, power".
- The new gates took the register skew to 44.5 ps (run 25). The flow now gives each of 33 named
  gates the drive strength, and a buffer in front where it helps, that narrows the spread of the
  tree's arrivals: 39.4 ps at SS (run 26).
- A review of the plan gave rows H1 to H7 of the [design review](doc/design_review.rst).

Open items of release 2.1:

- Setup at SS is +27.6 ps, 2.6 ps above the +25 ps that 2.1 keeps, on the port path from
  `par_ready` to the parent output's port gate enable (run 27).
- The input hold arcs of the timing models rise by up to 31 ps at FF on the functional inputs
  (`map_ready`, `par_ready`, `vox_*`): a top that drove them with 2.0's own hold margin has that
  much less ([integration notes](doc/integration.rst)).
- Register skew at SS is 39.4 ps against the clock check's 41.6 ps, and the ingest unit's gates
  stay the earliest branches.
- Cells were not sized down by slack on their own: the repair's power-weighted sizing was tried
  (run 24, layout X1) and rejected at +24.4 ps of setup. In 2.0, 4,569 logic cells of x2 and larger
  had over 100 ps of setup slack at SS (run 23).
- A metal-only change on 2.1's revision inverters was tried once, in a copy of the repository
  outside the project (run 30): bit 0's inverter input moved to the nearest spare tie-low net, 4.7
  um away, rewired 2 nets on M1 to M5 and V1 to V4, and that copy's sign-off passed every check but
  the record, which has no row for it, with cells added, removed, moved and resized 0 and the
  figures of 2.1. It is no make target. Not run: a change on 2.0's inverters or on 2.1's spare
  gates, and the stuck-at faults of the spare gates.

## Release 2.0

Release 2.0 adds the 1.2 GHz grade: its patch in `grade/`, constraints beside the release's
(`constraints/spu_1g2_*.sdc`), flow settings (`flow/settings_1g2.tcl`), sign-off configuration
(`signoff/spu_1g2.toml`, with a `[frozen]` table on release 1.1's routed DEF) and its timing models
in `views/1g2/`. `make GRADE=1g2 views` builds its GDS, LEF, netlist, SPEF and SDC into
`build/spu_1g2`. The [integration notes](doc/integration.rst) say which views differ from 1.1,
give power and drop with their workload, and list the spare groups.

- Power rises with the clock, to 113.6 mW at SS with the specification's macro figures scaled by
  889/833. Timed at 833 ps, release 1.1 drew 114.6 mW and dropped 2.40% on VSS at the east record
  macro's supply pin, on the limit (run 16). Sign-off draws a macro's current from the middle of
  its M4 supply stripes, so each record macro now has an M5 strap of each net near its middle.
- The grade keeps the release's 52 spare groups and adds four around the ring node and two around
  each control unit. Seven groups lie within 25 um of the ring node (three in 1.1).
- A review of the grade's plan gave rows G1 to G11 of the [design review](doc/design_review.rst),
  each fixed in the specification or shown by a run.

Open items of release 2.0:

- Hold at FF is +6.7 ps, against +9.5 ps for release 1.1; the flow repairs to a 6 ps margin.
- Register skew at SS is 40.5 ps against the clock check's 41.6 ps (5% of the period).
- The VDD drop at the west record macro (2.22%) is mostly the grid around it, 50 um from the
  nearest VDD bump; the strap beside its middle already stood there.

## Release 1.1

Release 1.1 adds to release 1.0 the metal-only change `eco1`: the RTL and bench patches in `eco/`,
the change's script (`eco/eco1.tcl`), its sign-off configuration (`signoff/spu_eco1.toml`, with a
`[frozen]` table on the 1.0 database) and its timing models in `views/eco1/`. `make ECO_NAME=eco1
views` builds its GDS, LEF, netlist, SPEF and SDC into `build/spu_eco1`.

- Three spare groups lie within 25 um of the ring node and five within 50 um, against the eight
  that the register needs, so the change takes the eight nearest, up to 62 um away.
- The change's wires use M1 to M7 and V1 to V6, so a 1.1 mask set renews those 13 layers and keeps
  V7, M8, V8 and M9 and the base layers. Holding the router below M6 was tried, and sent every net
  with wires above M5 (4,062) to be routed anew, with 390 violations left (run 13); with only the
  guides held below M6, the detailed router still used M6 and M7 for 14 of the 42 nets, since it
  keeps a net to its own layer range rather than to its guides' layers (run 22).

## Release 1.0

Release 1.0, commit 0605f79, holds the RTL and testbench, constraints for both modes, the flow
from synthesis to GDS with its ECO stage, the sign-off configuration, and the timing models of both
modes at SS and FF in `views/`. `make views` builds the GDS, LEF abstract, netlist, SPEF and one SDC a mode from
them; the [integration notes](doc/integration.rst) list the files, pins, budgets, scan procedure,
power and IR with the workload that gave them, and the spare cells.

Open items of all releases, each with its figure and cause:

- Setup slack at SS is +46.4 ps against +54.1 ps in run 07. The worst path runs from the refill
  arbiter's grant to a key store's address, and the leaves' third staged record (case F2)
  lengthened the refill paths; the hold fixes cost no setup (+60.8 ps on the earlier RTL, run 09).
- Control mutant 106 (`u_ingest.record_held` stuck at 1 in the ingest's pop condition) survives,
  in every release (number 108 in release 2.1's list, run 27). A probe found no port-visible difference in 1,000 runs with resets in
  mid-traffic, and `make check-ingest-hold` proves none within 40 cycles after reset; the unbounded
  proof did not close, so it is not listed as equivalent. `make ingest-hold-reach` watches for the
  one cycle in which it could differ: in the bench's twelve tests at 50 seeds each, 600 runs for
  each of 1.0 and 2.1, the sorter was not ready in 15,776 and 15,994 cycles, never in that one
  (run 29).
- Under back-pressure with a parent every cycle, the single-port output buffer passes 0.395, 0.479
  and 0.586 parents a cycle at 50%, 75% and 90% `par_ready` duty (`make drain`). Tiles of eight
  children a parent lose nothing. The specification states the bound.
- The input-port hold buffers stay (3,427 of 5,011 in run 11): the specification's minimum input
  delay of 0 at the mean clock arrival, with 5% OCV on the tree, asks for them. Release 2.1 pads
  each input path once, on extracted wires (1,110 cells, run 27).
- The flow repairs hold between the two clocks as if both were in phase, which pads the lockup
  latch's output with 14 buffers that the shift mode, with the latch's real phase, does not
  need. Release 2.1's flow constraint times the latch at its opening edge, and its output has no
  hold cell (run 27).
- SRAM timing and power rest on typical-only views and stated figures, so those figures are
  estimates; the IR figure counts the macros' Liberty power on top of their stated power and is
  conservative by that share (38.7 of 107.5 mW in 1.1, 41.0 of 113.6 mW in 2.0).

## Building and testing

`make` builds every result from the committed files: release 1.0 in `build/spu/` (synthesis,
floorplan, placement with scan, clock trees, routing and the hand-off views), then release 1.1 in
`build/spu_eco1/` (the patched copy of the RTL and bench, its synthesis, the metal-only change on
the 1.0 database, finish and the views), then release 2.0 in `build/spu_1g2/` (its patched copy,
synthesis at 833 ps and the whole layout flow with the grade's settings), then release 2.1 in
`build/spu_1g2_lp/` (the same with its own patches and settings), then release 3.0 in
`build/spu_1g2_compact/` (the same with its own outline), then release 3.1 in
`build/spu_1g2_compact_eco2/` (its patched copy, synthesis for the equivalence check, the
metal-only change on the 3.0 database, finish and the views), then release 4.0 in
`build/spu_1g2_slot128/` (its patched copy, synthesis and the whole layout flow with 3.0's pins),
then release 3.2 in `build/spu_1g2_margin/` (the same with 3.0's macros). A stage is redone only
when the
content of its inputs changes. `make signoff` runs the whole sign-off and then the project's own
checks, on 1.0, then 1.1, then 2.0, then 2.1, then 3.0, then 3.1, then 4.0 and 3.2, whose `frozen`
tables start from 3.1's routed DEF. The own checks add the leakage comparison with 2.0 on 2.1, report
3.0's and 3.1's against 2.1's, hold 4.0's at SS to 3.0's and 3.2's to 2.1's, prove each metal-only change's final
netlist against its RTL and its starting database different from it, run the wrong bank on 4.0,
and on every release run the workload on a copy whose ingest is slowed, which the bench must fail. `make sim`
runs the testbench in four-state simulation. `ECO_NAME=eco1` on make's command line points any
target at release 1.1, `GRADE=1g2` at release 2.0 (`make GRADE=1g2 sim`, `check-views`,
`views-commit`), `GRADE=1g2_lp` at release 2.1, `GRADE=1g2_compact` at release 3.0,
`GRADE=1g2_compact ECO_NAME=eco2` at release 3.1, `GRADE=1g2_slot128` at release 4.0 and
`GRADE=1g2_margin` at release 3.2.

| Target | What it does |
| --- | --- |
| `make views` | the hand-off views: GDS, LEF, netlist, SPEF at both corners, timing models of both modes at SS and FF, and one SDC a mode ([integration notes](doc/integration.rst)) |
| `make views-commit` | copies the timing models into `views/` and the pin table into the integration notes |
| `make check-lef` | holds the LEF abstract to the pin sides, pin layers, supply straps and obstructions |
| `make check-views` | times a register top with the abstract and models against the routed netlist, port by port |
| `make power-sources` | copies the bump feed points that the grid stage writes into `flow/`, and regenerates the bump table |
| `make cell-classes` | counts the cells that layout added to the synthesised netlist, hold buffers by what they pad |
| `make power-split` | splits sign-off's power into cell groups, the macros' Liberty power and their stated figures |
| `make drain` | the parent rate against `par_ready` duty, on the peak workload and on tiles of eight children a parent |
| `make check-ingest-hold` | the bounded proof on the surviving ingest mutant (40 cycles after reset) |
| `make ingest-hold-reach` | the bench's tests with a monitor that fails on the one cycle in which the surviving ingest mutant could differ; `REACH_SEEDS` names the bench seeds |
| `make ring-paths` | the setup and hold slack of the ring's paths and of the output flit register |
| `make slot-paths` | the setup and hold slack from the slot macros' read data and into their inputs |
| `make slot-congestion` | the routing stage's global route over the slot macros and under each column: gcell edges at capacity and the fullest |
| `make drop-map` | sign-off's drop on each rail by place: the worst nodes with the bumps and straps that feed them, each macro's worst pin, and the drop by region |
| `make hold-groups` | the hold cells by the endpoints that they pad, with the launch and capture clock arrivals at FF |
| `make vt-slack` | the SLVT cells by the setup slack through them at SS, and leakage by threshold flavour, kind and unit |
| `make clock-groups` | the registers' clock arrivals by unit and clock gate at both corners, the leaves at the ends and the macros' clock pins |
| `make GRADE=1g2_slot128 check-wrong-bank` | the workload with channels 16 to 31 read from the bank of channels 0 to 15, which the bench must fail |
| `make check-slow-ingest` | the workload on a copy whose ingest takes a beat every other cycle (`tests/cases/slow_ingest.patch`), which the bench must fail on its throughput at 64 lanes |
| `make pins-commit` | writes the release's pins, which every later floorplan copies, from the PINS section of its floorplan DEF into `flow/spu_pins.def` |
| `make ECO_NAME=eco1 route-diff` | the nets whose wiring differs from release 1.0, and the layers of the wires that differ; with `GRADE=1g2_compact ECO_NAME=eco2`, from release 3.0 |
| `make GRADE=1g2_compact ECO_NAME=eco2 eq-final`, `eq-base-differs` | a metal-only change's final netlist proved against its RTL, and the database it started from found not equal to that RTL (passes only on a verdict of not equivalent) |
| `make class-slack` | the endpoints within 100 ps of failing by class, with the worst path of each, in both modes; `CLASS_DATABASE` times another database with this build's constraints |
| `make GRADE=1g2 spare-table` | the grade's spare groups by their distance from the ring node, for the integration notes |
| `make GRADE=1g2_lp power-analysis` | sign-off's power by group, the registers behind each clock gate with its enable ratio, and the hold cells by the paths that they pad |
| `make GRADE=1g2_lp leakage`, `check-leakage` | standard-cell leakage by threshold flavour at SS and FF, and its comparison with release 2.0's; with `GRADE=1g2_compact`, release 3.0's reported against 2.1's; with `GRADE=1g2_slot128`, release 4.0's held at SS to 3.0's; with `GRADE=1g2_margin`, release 3.2's held at SS to 2.1's |

The test command, run by CI, is

    make ci

which runs these steps and ends with a count of the steps passed and failed:

| Step | What it runs |
| --- | --- |
| design | `signoff run signoff/spu.toml --only lock,design,bench`, `make check-slow-ingest` and `make check-latency` |
| eco | the patched copy of release 1.1, then `signoff run signoff/spu_eco1.toml --only lock,design,bench`; the patched copy of release 3.1, then `signoff run signoff/spu_1g2_compact_eco2.toml --only lock,design,bench` |
| place | release 1.0's flow through global placement and placement repair, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| eq | the equivalence check of 1.0's placed netlist against the RTL |
| early | `signoff run signoff/spu.toml --early build/spu/2_place.def` |
| check-floorplan | the floorplan and scan checks on 1.0's placed design |
| grade | for releases 2.0, 2.1, 3.0, 4.0 and 3.2, each: its patched copy and `signoff run signoff/spu_1g2.toml --only lock,design,bench` (`spu_1g2_lp.toml` for 2.1, `spu_1g2_compact.toml` for 3.0, `spu_1g2_slot128.toml` for 4.0, `spu_1g2_margin.toml` with coverage and mutants for 3.2); for 3.2, the layout under work, also its flow through placement (after 3.0's synthesis and floorplan, whose pins it copies) with `signoff run --early` on its placed DEF, the equivalence check of its placed netlist, its floorplan and scan checks, and the slow-ingest and latency checks |
| reach | `make ingest-hold-reach`, the bench's tests at seed 1 with the surviving ingest mutant's monitor |
| model | `python3 -m pytest -q tests` |

Mutants and coverage run on the configuration under work, release 3.2. The placements of releases
2.0, 2.1, 3.0 and 4.0 are left out of CI, to keep it near 20 minutes: `make signoff` rebuilds them
from synthesis and signs them off, which holds more than a placement would. Release 3.1's change
script needs 3.0's routed database, so it runs in `make signoff` and not in CI.

## Tools

The project needs the sign-off command `signoff` (configured in `signoff/`), the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Yosys with SymbiYosys for the bounded proof on the ingest, and the ASAP7 platform of
OpenROAD-flow-scripts. Python 3 with pytest runs the
reference model's tests; `.ci/run` installs pytest (the system's `python3-pytest`, else a virtual
environment in `build/`) where it is missing.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the top-level testbench and the project's own memory and clock-gate models |
| `model/` | tile-level reference model and the cycle model of the sorter, tree and slots |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes; the 1.2 GHz grade's functional mode in `spu_1g2_*.sdc` |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing, finish and ECO scripts, with the release's settings and pins (`spu_pins.def`) and the 1.2 GHz grade's settings (`settings_1g2.tcl`) |
| `eco/` | metal-only changes: RTL and bench patches and the change's script, `eco1` on release 1.0 and `eco2` on release 3.0 |
| `grade/` | the 1.2 GHz grade's RTL, bench and design-file patches; release 2.1's in `lp/`, release 3.0's in `compact/`, release 4.0's in `slot128/` and release 3.2's in `margin/` |
| `checks/` | the project's own checks |
| `views/` | the block's timing models, as `make views-commit` copies them; release 1.1's in `views/eco1/`, release 2.0's in `views/1g2/`, 2.1's in `views/1g2_lp/`, 3.0's in `views/1g2_compact/`, 3.1's in `views/1g2_compact_eco2/` 4.0's in `views/1g2_slot128/` and 3.2's in `views/1g2_margin/` |
| `signoff/` | sign-off configuration, the locked limits, and `pending`, the misses that stand open |
| `doc/` | specification, interface, integration notes, floorplan notes and design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | the tool layer: synthesis script, stage hook, make include |
| `tests/` | the model's tests and their cases, the wrong-bank patch of release 4.0 and the slow-ingest patch |
