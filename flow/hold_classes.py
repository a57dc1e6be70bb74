#!/usr/bin/env python3
"""Hold cells by the paths that they pad (input ports, through logic, internal, scan shift, lockup
latch), with their power, from the routed netlist and sign-off's instance powers."""

import collections
import csv
import sys

from netlist_graph import Netlist, is_register


def source(netlist, net):
    """The first cell ahead of a chain of hold cells, or the port that drives it."""
    while net in netlist.driver:
        name, _pin = netlist.driver[net]
        if not name.startswith("hold"):
            return name
        net = netlist.pins(name)["A"]
    return "port " + net


def sinks(netlist, net, found):
    for name, pin in netlist.loads.get(net, []):
        if name.startswith("hold"):
            sinks(netlist, netlist.pins(name)["Y"], found)
        else:
            found.append((name, pin))
    return found


def reaches_input(netlist, name, depth):
    """Whether an input port's buffer lies within a few cells ahead of a cell, through logic."""
    if name.startswith(("port ", "input")):
        return True
    master = netlist.master(name)
    if depth == 0 or is_register(master) or master.startswith(("DLL", "fakeram")):
        return False
    for pin, net in netlist.pins(name).items():
        if net in netlist.driver and reaches_input(netlist, netlist.driver[net][0], depth - 1):
            return True
    return False


def padded_class(netlist, start, ends):
    if start.startswith(("port ", "input")):
        return "input ports"
    if reaches_input(netlist, start, 3):
        return "input ports, through logic"
    if netlist.master(start).startswith("DLL"):
        return "lockup latch"
    if ends and all(pin == "SI" for _name, pin in ends):
        return "scan shift"
    return "internal paths"


def main():
    netlist_path = sys.argv[1]
    power_path = sys.argv[2] if len(sys.argv) > 2 else None
    netlist = Netlist(netlist_path)
    power = {}
    if power_path:
        power = {row["instance"]: float(row["total_w"]) * 1e3
                 for row in csv.DictReader(open(power_path), delimiter="\t")}

    counts = collections.Counter()
    milliwatts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for name, (master, pins) in netlist.cells.items():
        if not name.startswith("hold"):
            continue
        start = source(netlist, pins["A"])
        ends = sinks(netlist, pins["Y"], [])
        kind = padded_class(netlist, start, ends)
        counts[kind] += 1
        milliwatts[kind] += power.get(name, 0.0)
        masters[kind][master] += 1

    print(f"{'padded paths':26s} {'cells':>6s} {'mW':>7s}  masters")
    for kind in ("input ports", "input ports, through logic", "internal paths", "scan shift", "lockup latch"):
        listed = ", ".join(f"{master} {count}" for master, count in masters[kind].most_common())
        print(f"{kind:26s} {counts[kind]:6d} {milliwatts[kind]:7.3f}  {listed}")
    print(f"{'all':26s} {sum(counts.values()):6d} {sum(milliwatts.values()):7.3f}")


if __name__ == "__main__":
    main()
