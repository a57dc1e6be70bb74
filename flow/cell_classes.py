#!/usr/bin/env python3

import collections
import re
import sys

INSTANCE = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H"}
REGISTERS = ("SDF", "DFF", "DLL")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    for master, name, connections in INSTANCE.findall(text):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = name.lstrip("\\")
        pins = []
        for pin, net in PIN.findall(connections):
            net = net.strip()
            nets = net.strip("{}").split(",") if net.startswith("{") else [net]
            pins.extend((pin, member.strip()) for member in nets if member.strip())
        cells[name] = (master, pins)
        for pin, net in pins:
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return cells, loads, drivers


def pin_net(cells, name, wanted):
    for pin, net in cells[name][1]:
        if pin == wanted:
            return net
    return None


def is_repeater(master):
    return master.startswith(("BUF", "INV"))


def endpoints(cells, loads, net, depth=0):
    """Ends that a net reaches through buffers and inverters."""
    found = []
    if not loads[net]:
        found.append("output port")
    for name, pin in loads[net]:
        master = cells[name][0]
        if is_repeater(master) and depth < 16:
            found += endpoints(cells, loads, pin_net(cells, name, "Y"), depth + 1)
        elif master.startswith("fakeram"):
            found.append("macro input")
        elif master.startswith(REGISTERS):
            found.append("scan input" if pin == "SI" else "register")
        else:
            found.append("logic")
    return found


def start(cells, drivers, net, depth=0):
    """What drives a net, through buffers and inverters."""
    name = drivers.get(net)
    if name is None:
        return "input port"
    master = cells[name][0]
    if is_repeater(master) and depth < 16:
        return start(cells, drivers, pin_net(cells, name, "A"), depth + 1)
    return "register" if master.startswith(REGISTERS + ("fakeram",)) else "logic"


def hold_class(cells, loads, drivers, name):
    ends = set(endpoints(cells, loads, pin_net(cells, name, "Y")))
    origin = start(cells, drivers, pin_net(cells, name, "A"))
    for end in ("macro input", "scan input", "register", "output port"):
        if end in ends:
            if end == "register":
                return "hold buffers, input port to register" if origin == "input port" else "hold buffers, register to register"
            return "hold buffers, register to " + end
    return "hold buffers, other"


def classify(cells, loads, drivers, synthesized):
    counts = collections.Counter()
    for name, (master, _) in cells.items():
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if name in synthesized:
            counts["synthesis, kept"] += 1
        elif name.startswith("hold"):
            counts[hold_class(cells, loads, drivers, name)] += 1
        elif name.startswith(("input", "output")):
            counts["port buffers"] += 1
        elif name.startswith(("clkbuf", "clkload", "macro_clock")) or name.endswith("_root"):
            counts["clock tree"] += 1
        elif name.startswith(("rebuffer", "split", "remap", "load_slew", "gate_clone", "clone")):
            counts["setup and slew repair"] += 1
        elif name.startswith("scan_"):
            counts["scan enable tree and lockup"] += 1
        elif name.startswith("spare_"):
            counts["spare cells"] += 1
        elif master.startswith("TIE"):
            counts["tie cells, one a load"] += 1
        else:
            counts["other"] += 1
    return counts


def main():
    synthesized_path, final_path = sys.argv[1:3]
    synthesized = {name.lstrip("\\") for _, name, _ in INSTANCE.findall(open(synthesized_path).read())}
    cells, loads, drivers = read_netlist(final_path)
    counts = classify(cells, loads, drivers, synthesized)
    total = sum(counts.values())
    print(f"cells of {final_path} by class, against {synthesized_path}")
    for key, value in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{value:8d}  {key}")
    print(f"{total:8d}  total, without taps and fill")


if __name__ == "__main__":
    main()
