import json
import sys

GATE = "ICGx1_ASAP7_75t_L"


def bit_value(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def logic_cell(kind, a, b, y):
    return {
        "hide_name": 1,
        "type": kind,
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a], "B": [b], "Y": [y]},
    }


source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))

# The gate's latch holds its enable through the low phase, so a register behind it loads at exactly
# the edges at which the enable is high. An enable flip-flop on the ungated clock does the same,
# and the proof then sees one clock.
for name, module in design["modules"].items():
    cells = module.get("cells", {})
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] == GATE:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
            del cells[cell_name]
    if not gates:
        continue

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    enables = {}
    converted = 0
    for cell_name, cell in list(cells.items()):
        pins = cell["connections"]
        if "CLK" not in pins or pins["CLK"][0] not in gates:
            continue
        if cell["type"] not in ("$dff", "$dffe"):
            sys.exit("gated_enables: %s is a %s on a gated clock" % (cell_name, cell["type"]))
        if bit_value(cell["parameters"].get("CLK_POLARITY", 1)) != 1:
            sys.exit("gated_enables: %s takes the falling edge of a gated clock" % cell_name)

        gated = pins["CLK"][0]
        clock, enable, test_enable = gates[gated]
        if gated not in enables:
            enables[gated] = next_bit
            cells["gate_enable_%d" % next_bit] = logic_cell("$or", enable, test_enable, next_bit)
            next_bit += 1

        pins["CLK"] = [clock]
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [enables[gated]]
        else:
            if bit_value(cell["parameters"].get("EN_POLARITY", 1)) != 1:
                sys.exit("gated_enables: %s has a low-active enable" % cell_name)
            cells["gate_both_%d" % next_bit] = logic_cell("$and", pins["EN"][0], enables[gated], next_bit)
            pins["EN"] = [next_bit]
            next_bit += 1
        converted += 1

    for net in module["netnames"].values():
        net["bits"] = ["x" if bit in gates else bit for bit in net["bits"]]
    print("%s: %d clock gates, %d registers moved to the core clock with an enable" % (name, len(gates), converted))

json.dump(design, open(target, "w"))
