#!/usr/bin/env python3
"""Registers behind each clock gate, with the gate's enable ratio and the registers' power on the
peak workload, from the routed netlist, sign-off's activity and its instance powers."""

import collections
import csv
import re
import sys

from netlist_graph import Netlist, is_register, register_group


def activities(path):
    table = {}
    for match in re.finditer(r'set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}', open(path).read()):
        table[match.group(1).replace("\\", "")] = float(match.group(2))
    return table


def clock_source(netlist, net):
    """The clock gate or port at the head of a register's clock net, through the tree's buffers."""
    for _ in range(64):
        if net not in netlist.driver:
            return "port " + net
        name, _pin = netlist.driver[net]
        master = netlist.master(name)
        if master.startswith("ICG"):
            return name
        if not master.startswith(("BUF", "INV")):
            return "cell " + name
        net = netlist.pins(name)["A"]
    raise SystemExit(f"clock net {net} is deeper than 64 cells")


def main():
    netlist_path, activity_path, power_path = sys.argv[1:4]
    netlist = Netlist(netlist_path)
    activity = activities(activity_path)
    if "clk" not in activity:
        raise SystemExit(f"no activity of clk in {activity_path}")
    clock_toggles = activity["clk"]
    power = {row["instance"]: float(row["total_w"]) * 1e3
             for row in csv.DictReader(open(power_path), delimiter="\t")}

    sources = collections.defaultdict(lambda: [0, 0.0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (master, pins) in netlist.cells.items():
        if not is_register(master) or name.startswith("spare"):
            continue
        source = clock_source(netlist, pins["CLK"])
        output = "QN" if "QN" in pins else "Q"
        toggles = activity.get(f"{name}.{output}", 0.0) / clock_toggles * 2
        for table, key in ((sources, source), (groups, (register_group(name), source))):
            table[key][0] += 1
            table[key][1] += power.get(name, 0.0)
            table[key][2] += toggles

    print("clock source                                                 enable  flops   flop mW  toggles/cycle")
    for source, (count, milliwatts, toggles) in sorted(sources.items()):
        ratio = activity.get(f"{source}.GCLK", clock_toggles) / clock_toggles if not source.startswith("port") else 1.0
        if source.startswith("port ring_clk"):
            ratio = activity.get("ring_clk", 0.0) / clock_toggles
        print(f"{source:60s} {ratio:6.3f} {count:6d} {milliwatts:9.3f} {toggles / count:14.4f}")
    print()
    print("register group (clock source)                                        flops   flop mW  toggles/cycle")
    for (group, source), (count, milliwatts, toggles) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{group + ' (' + source + ')':68s} {count:6d} {milliwatts:9.3f} {toggles / count:14.4f}")


if __name__ == "__main__":
    main()
