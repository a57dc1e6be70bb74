# Tarim-SPU

Tarim-SPU is the sparse 3-D max-pooling and stride unit of an automotive lidar NPU. It takes tiles
of up to 256 active voxels in hash order, one child a cycle, groups the children of each parent by
sorting their stride-shifted keys through a run sorter and a tree of two-input merge nodes, takes
the per-channel maximum of their 64 INT8 features, and emits one record per parent and one
child-to-parent record per child. A register ring on its own clock sets the strides and reads the
counters. The block is one flat ASAP7 layout clocked at 1.125 GHz (889 ps), with about 49,000
synthesised cells and 12 SRAM macros. The NPU places four copies.

![Routed block, 381.5 x 127.2 um](doc/images/spu_layout.png)

The picture is drawn by `make picture` from the routed database (supplies hidden). Feature columns
for channels 0-31 and 32-63 stand at the west and east ends, each with its two slot macros; the
sorter, merge tree and map logic fill the centre, with the key stores on the north edge and the
output buffers and map stores on the south edge.

## Status

Signed off: `make signoff` on commit 3ff5ad8 rebuilt the layout from the floorplan on, gave
`SIGNOFF PASS` in the whole sign-off, and every own check passed on the same database (run 07).
The first pass was on commit 893b2e3 (run 05), with the same figures. The RTL is frozen as of commit 8582061, and the
die with it at 381.510 x 127.170 um (core 377.190 x 122.850 um, 53.09% at the first floorplan);
the specification's Status section states both. Since then the merge leaves stage a third record,
an RTL change made for a failing bench run. The rows for throughput, starting utilisation,
synthesised cells and mutants give that change's figures, and `make signoff` has not been re-run
on it.

## Targets and results

Figures come from the sign-off run on commit 3ff5ad8 (run 07 in [runs/](runs/runs.rst)) unless the
row says otherwise. Timing is at SS 0.63 V 100 C for setup and FF for hold, with 5% OCV, 27 ps and
8 ps uncertainty, and extracted parasitics. Paths through the SRAMs rest on their typical-only
views with a 10% derate, and the SRAM power on the stated per-macro figures, so those figures are
estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, `func` | 889 ps | setup slack +54.1 ps (SS), hold +2.6 ps (FF) | sign-off `slack` |
| Ring clock, `func` | 4.0 ns | met within the figures above | sign-off `slack` |
| Scan shift, `shift` | 10 ns | setup +4.35 ns, hold +2.6 ps | sign-off `slack` |
| Throughput, peak workload | 272 cycles a tile | 261.1 cycles a tile random, 268.25 in blocky key order | bench `test=workload` |
| Parent latency after the last feature read | 6 cycles | 4 cycles | `make check-latency` |
| Static IR drop at peak power (3% at 1.25 x peak) | 2.4% | 1.84% (12.9 mV) at 114.3 mW | sign-off `ir`, `power` |
| SLVT share of instances | 25% | 2.9% | `make check-vt` |
| Starting utilisation | 53% | 53.39% at the floorplan | `make check-floorplan` |
| Signal routing | M1 to M7 | M2 to M7 used; supplies to M9 | sign-off `routing` |
| DRC and LVS | clean | 0 markers beyond a stock block's; LVS clean | sign-off `drc`, `lvs` |
| Cells (planned size) | about 48,000 | 49,660 synthesised; 62,015 placed with scan, tree and repair before the third staged record | sign-off `size` |
| Clock skew | none stated | 23 ps | sign-off `clocks` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 85% all, 70% control | 30 of 30, 19 of 20 on commit 46a518d | sign-off `mutants` |

Flat timing across a hierarchy does not apply, because `spu` is one level.

## Open items

- One control mutant survives (`u_ingest.record_held` stuck at 1 in the pop condition of the
  ingest). It changes nothing at the ports, because the case it changes cannot arise outside
  reset; a probe found it in none of 175 runs. It stays listed rather than tested.
- Key orders in which the merge takes each leaf's records in long blocks reach 272.1 to 273.8
  cycles a tile in some seeds, just above the target, which is defined on the random peak workload.
- Under parent back-pressure with one parent a cycle, the output buffer's rule that holds the gather
  while it drains passes only about 0.58 parents a cycle at 90% ready duty.
- Hold slack at FF is +2.6 ps, little margin for an ECO.

## Building and testing

`make` builds every result from the committed files in `build/spu/`: synthesis, floorplan,
placement with scan, clock trees, routing and the hand-off views. A stage is redone only when the
content of its inputs changes. `make signoff` runs the whole sign-off and then the project's own
checks. `make sim` runs the testbench in four-state simulation.

| Target | What it does |
| --- | --- |
| `make views` | the hand-off views: GDS, LEF, netlist, SPEF at both corners, timing models of both modes at SS and FF, and one SDC a mode ([integration notes](doc/integration.rst)) |
| `make views-commit` | copies the timing models into `views/` and the pin table into the integration notes |
| `make check-lef` | holds the LEF abstract to the pin sides, pin layers, supply straps and obstructions |
| `make check-views` | times a register top with the abstract and models against the routed netlist, port by port |

The test command, run by CI, is

    make ci

which runs these steps and ends with a count of the steps passed and failed:

| Step | What it runs |
| --- | --- |
| design | `signoff run signoff/spu.toml --only lock,design,bench,coverage,mutants` |
| place | the flow through global placement and placement repair, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| eq | the equivalence check of the placed netlist against the RTL |
| early | `signoff run signoff/spu.toml --early build/spu/2_place.def` |
| check-floorplan | the floorplan and scan checks on the placed design |
| model | `python3 -m pytest -q tests` |

## Tools

The project needs the sign-off command `signoff` (configured in `signoff/`), the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, and the ASAP7 platform of OpenROAD-flow-scripts. Python 3 with pytest runs the
reference model's tests.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the top-level testbench and the project's own memory and clock-gate models |
| `model/` | tile-level reference model and the cycle model of the sorter, tree and slots |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing, finish and ECO scripts |
| `checks/` | the project's own checks |
| `views/` | the block's timing models, as `make views-commit` copies them |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, floorplan notes and design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | the tool layer: synthesis script, stage hook, make include |
| `tests/` | the model's tests and their cases |
