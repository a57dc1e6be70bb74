include = ["signoff/spu_1g2_margin.limits.toml", "flow/power_sources_1g2_compact.toml"]
design = "build/spu_1g2_margin/source/design.json"

# The run records time other databases with these limits through -D build=FOLDER.
[vars]
build = "build/spu_1g2_margin"

[files]
synth = "$build/synth/spu.v"
def = "$build/5_final.def"
gds = "$build/5_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spu_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["build/spu_1g2_margin/source/tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/spu_1g2_margin/source/tb/models/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement, and scan_en low gives the functional netlist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the chain that begins on the ring registers passes to the core registers through a lockup latch, which holds the last ring bit for half a cycle so that the core flop behind it meets hold while shifting"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset comes from outside at any time and is taken by its own two-flop synchroniser in the core domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset comes from outside at any time and is taken by its own two-flop synchroniser in the ring domain"

# HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_stride_crossing.request$*", "u_counter_crossing.acknowledge$*"]
reason = "ring-side request of the stride handshake and acknowledge of the counter handshake, each taken by a two-flop synchroniser in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_stride_crossing.acknowledge$*", "u_counter_crossing.request$*"]
reason = "core-side acknowledge of the stride handshake and request of the counter handshake, each taken by a two-flop synchroniser in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_stride_crossing.transfer_stride*"]
reason = "the stride is held in the ring while the request is high and loaded into the core only once the synchronised request shows a new transfer"

[[crossing]]
scheme = "qualified"
from = ["u_counter_crossing.snapshot*"]
reason = "the counter snapshot is held in the core while the request is high and copied into the ring only once the synchronised request shows it"


# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/1g2_margin/spu_*.lib"
built = "build/spu_1g2_margin/spu_*_*.lib"

[[rebuilt]]
committed = "doc/pin_table_1g2_compact.rst"
built = "build/spu_1g2_margin/spu_pins.rst"

# RELEASE 3.2
# Release 3.1's function and release 3.0's memories from synthesis, in the outline, pins and bumps of
# releases 3.0 and 3.1, with 2.0's sign-off constraints.
[frozen]
start = "build/spu_1g2_compact_eco2/5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 takes the place of release 3.1 in the NPU floorplan, so its ports, pin shapes, pin order and outline are 3.1's, while its cells, tree and wires are its own"

# Power at the peak workload at SS, held at release 3.0's bar.
[[goal]]
figure = "power_mw"
max = 111.0

# The margins of release 3.0, held: setup at SS and hold at FF.
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Drop on each rail at the peak workload: 2.2%, or 2.75% at 1.25 times the peak, a quarter of a
# point under the specification's 3%.
[[goal]]
figure = "ir_drop_pct"
max = 2.2
