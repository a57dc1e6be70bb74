# Tarim-SPU

The SPU is the sparse 3-D max-pooling and stride unit of the lidar NPU, built as one flat ASAP7 block clocked at 1.125 GHz.

## Building

`make` builds every result from the committed files: synthesis, floorplan, placement, clock tree, routing and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/spu/`. Each stage is redone only when the content of its inputs changes. `make signoff` runs the whole sign-off on the routed block. The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

## Testing

The test command is

    make ci

which runs each of these steps and ends with a count of the steps passed and failed:

| step | what it runs |
| --- | --- |
| design | `signoff run signoff/spu.toml --only lock,design,bench --out build/signoff-ci` |
| place | the flow through global placement and placement repair, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| eq | the equivalence check of the placed netlist against the RTL |
| early | `signoff run signoff/spu.toml --early build/spu/2_place.def` |
| check-floorplan | the floorplan and scan checks on the placed design |
| model | `python3 -m pytest -q tests` |

`make sim` runs the testbench's runs on the RTL with the simulator.
