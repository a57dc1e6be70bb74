import re
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: lef_check.py BLOCK.lef FINAL.def doc/interface.rst flow/settings.tcl")
lef_path, def_path, interface_path, settings_path = (Path(arg) for arg in sys.argv[1:])

ROUTED_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = ["VDD", "VSS"]
TOLERANCE = 0.0005  # um, half a database unit

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


# EXPECTED SIDES AND LAYERS
# Sides come from the interface's port table, layers from the pin settings of the flow.
side_of = {}
width_of = {}
for line in interface_path.read_text().splitlines():
    match = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)\s+(north|south|east|west)\b", line)
    if match:
        side_of[match[1]] = match[4]
        width_of[match[1]] = int(match[3])
if not side_of:
    sys.exit(f"no port table found in {interface_path}")

settings = settings_path.read_text()
layers_of_side = {}
for name, sides in (("north_south_layers", ("north", "south")), ("west_layers", ("west", "east"))):
    match = re.search(rf"^set {name} \{{([^}}]*)\}}", settings, re.M)
    if not match:
        sys.exit(f"no {name} in {settings_path}")
    for side in sides:
        layers_of_side[side] = set(match[1].split())

# LEF ABSTRACT
lef = lef_path.read_text()
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", lef, re.M | re.S)
if not macro:
    sys.exit(f"no MACRO in {lef_path}")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro[2], re.M)
if not size:
    sys.exit(f"no SIZE in {lef_path}")
width, height = float(size[1]), float(size[2])


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None:
                sys.exit(f"RECT before any LAYER in {lef_path}: {line.strip()}")
            found.append((layer, tuple(float(value) for value in words[1:5])))
        elif words and words[0] not in ("PORT", "END", "CLASS", ";"):
            sys.exit(f"line of an unknown form in {lef_path}: {line.strip()}")
    return found


pins = {}
directions = {}
uses = {}
for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro[2], re.M | re.S):
    name, body = match[1], match[2]
    directions[name] = re.search(r"DIRECTION (\w+)", body)[1]
    uses[name] = re.search(r"USE (\w+)", body)[1]
    port = re.search(r"PORT\n(.*?)^\s*END\s*$", body, re.M | re.S)
    pins[name] = shapes(port[1]) if port else []
obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", macro[2], re.M | re.S)
obstructions = shapes(obstruction[1]) if obstruction else []
print(f"{lef_path}: {width} x {height} um, {len(pins)} pins, {len(obstructions)} obstruction shapes")


def edge(box):
    x1, y1, x2, y2 = box
    touching = []
    if abs(y2 - height) < TOLERANCE:
        touching.append("north")
    if abs(y1) < TOLERANCE:
        touching.append("south")
    if abs(x1) < TOLERANCE:
        touching.append("west")
    if abs(x2 - width) < TOLERANCE:
        touching.append("east")
    return touching


# SIGNAL PINS
signal_pins = {name for name in pins if uses[name] not in ("POWER", "GROUND")}
counts = {}
for name in sorted(signal_pins):
    port = re.sub(r"\[\d+\]$", "", name)
    counts[port] = counts.get(port, 0) + 1
    if port not in side_of:
        fault(f"pin {name} is not in the interface's port table")
        continue
    if len(pins[name]) != 1:
        fault(f"pin {name} has {len(pins[name])} shapes, not one")
        continue
    layer, box = pins[name][0]
    expected = side_of[port]
    if edge(box) != [expected]:
        fault(f"pin {name} touches {' and '.join(edge(box)) or 'no edge'}, not the {expected} edge")
    if layer not in layers_of_side[expected]:
        fault(f"pin {name} is on {layer}, not on {' or '.join(sorted(layers_of_side[expected]))}")
for port, count in sorted(width_of.items()):
    if counts.get(port, 0) != count:
        fault(f"port {port} has {counts.get(port, 0)} pins in the abstract, the interface gives {count}")

# Pin counts by side and layer
summary = {}
for name in signal_pins:
    layer, box = pins[name][0]
    key = ("/".join(edge(box)) or "none", layer)
    summary[key] = summary.get(key, 0) + 1
for (side, layer), count in sorted(summary.items()):
    print(f"signal pins: {side:6} {layer}  {count}")

# OBSTRUCTIONS
# Every routed layer must be blocked over the whole die, except where one of its pins lies.


def uncovered(layer, cover, holes):
    xs = sorted({0.0, width} | {v for box in cover + holes for v in (box[0], box[2]) if 0 <= v <= width})
    ys = sorted({0.0, height} | {v for box in cover + holes for v in (box[1], box[3]) if 0 <= v <= height})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        covering = [box for box in cover + holes if box[0] <= left + TOLERANCE and box[2] >= right - TOLERANCE]
        for bottom, top in zip(ys, ys[1:]):
            if not any(box[1] <= bottom + TOLERANCE and box[3] >= top - TOLERANCE for box in covering):
                area += (right - left) * (top - bottom)
    return area


for layer in ROUTED_LAYERS:
    cover = [box for shape_layer, box in obstructions if shape_layer == layer]
    holes = [box for name in signal_pins for shape_layer, box in pins[name] if shape_layer == layer]
    if not cover:
        fault(f"no obstruction on {layer}")
        continue
    open_area = uncovered(layer, cover, holes)
    if open_area > TOLERANCE:
        fault(f"{open_area:.3f} um2 of {layer} is neither obstructed nor a pin")
    else:
        print(f"obstruction: {layer} covers the die")
for layer in SUPPLY_LAYERS:
    blocked = any(shape_layer == layer for shape_layer, _ in obstructions)
    print(f"obstruction: {layer} {'blocked' if blocked else 'open'}")

# SUPPLY STRAPS
# Every strap of the top layers in the routed DEF must stand in the abstract as a pin shape of its
# net, and every supply pin shape must be such a strap.
straps = {(net, layer): set() for net in SUPPLY_NETS for layer in SUPPLY_LAYERS}
with def_path.open() as design:
    inside = False
    net = None
    for line in design:
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            net = start[1]
            continue
        wire = re.match(r"^\s*(?:\+ ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*$", line)
        if not wire or (net, wire[1]) not in straps:
            continue
        half = int(wire[2]) / 2
        x1, y1 = int(wire[3]), int(wire[4])
        x2 = x1 if wire[5] == "*" else int(wire[5])
        y2 = y1 if wire[6] == "*" else int(wire[6])
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        elif y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            sys.exit(f"diagonal strap in {def_path}: {line.strip()}")
        straps[(net, wire[1])].add(tuple(round(value) for value in box))
    else:
        sys.exit(f"no SPECIALNETS section in {def_path}")

for net in SUPPLY_NETS:
    if net not in pins:
        fault(f"no supply pin {net}")
        continue
    for layer in SUPPLY_LAYERS:
        shapes_here = {tuple(round(value * 1000) for value in box) for shape_layer, box in pins[net] if shape_layer == layer}
        laid = straps[(net, layer)]
        missing = laid - shapes_here
        extra = shapes_here - laid
        if missing and (shapes_here or layer == "M9"):
            fault(f"{net}: {len(missing)} of {len(laid)} {layer} straps have no pin shape")
        if extra:
            fault(f"{net}: {len(extra)} {layer} pin shapes lie on no strap")
        state = "pins" if shapes_here and not missing else "under the obstruction" if not shapes_here else "partly pins"
        print(f"supply: {net} {layer} {len(laid)} straps, {len(shapes_here)} pin shapes ({state})")
    if not straps[(net, "M9")]:
        fault(f"{net}: the DEF has no M9 strap")

if faults:
    print(f"LEF CHECK FAIL ({len(faults)} faults)")
    sys.exit(1)
print("LEF CHECK PASS")
