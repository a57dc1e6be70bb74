#!/usr/bin/env python3

import collections
import csv
import sys
import tomllib

GROUPS = (
    ("macros, Liberty power", lambda name, cell: cell.startswith("fakeram")),
    ("clock tree and clock gates", lambda name, cell: name.startswith(("clkbuf", "clkload", "macro_clock", "gate_clock"))
        or name.endswith("_root") or cell.startswith("ICG")),
    ("registers", lambda name, cell: cell.startswith(("SDF", "DFF", "DLL"))),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("port buffers", lambda name, cell: name.startswith(("input", "output"))),
    ("logic and repair", lambda name, cell: True),
)


def main():
    instances_path, limits_path = sys.argv[1:3]
    totals = collections.Counter()
    counts = collections.Counter()
    with open(instances_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            for group, member in GROUPS:
                if member(row["instance"], row["cell"]):
                    totals[group] += float(row["total_w"]) * 1000.0
                    counts[group] += 1
                    break

    limits = tomllib.load(open(limits_path, "rb"))
    stated = limits["power"]["macro_mw"]
    macros = collections.Counter()
    with open(instances_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in stated:
                macros[row["cell"]] += 1
    stated_mw = sum(stated[cell] * count for cell, count in macros.items())

    cells_mw = sum(value for group, value in totals.items() if not group.startswith("macros"))
    total = cells_mw + totals["macros, Liberty power"] + stated_mw
    print(f"power split from {instances_path}")
    print(f"{'group':34s} {'instances':>9s} {'mW':>8s} {'share':>6s}")
    for group, _ in GROUPS:
        print(f"{group:34s} {counts[group]:9d} {totals[group]:8.2f} {100 * totals[group] / total:5.1f}%")
    print(f"{'macros, stated figures':34s} {sum(macros.values()):9d} {stated_mw:8.2f} {100 * stated_mw / total:5.1f}%")
    print(f"{'standard cells':34s} {'':9s} {cells_mw:8.2f} {100 * cells_mw / total:5.1f}%")
    print(f"{'total':34s} {'':9s} {total:8.2f}")


if __name__ == "__main__":
    main()
