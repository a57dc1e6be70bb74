#!/usr/bin/env python3
"""Standard-cell leakage of a layout against its predecessor's, at each corner."""

import csv
import sys

CELL_FLAVOURS = ("LVT", "RVT", "SLVT", "fill")


def read(path):
    table = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL leakage: {path} holds no rows")
    for row in rows:
        table[(row["corner"], row["flavour"])] = (int(row["cells"]), float(row["leakage_uw"]))
    for corner in ("slow", "fast"):
        for flavour in CELL_FLAVOURS + ("macro",):
            if (corner, flavour) not in table:
                raise SystemExit(f"FAIL leakage: {path} has no {flavour} row at {corner}")
    return table


def held_to_limits(arguments):
    limits = {}
    while "--limit" in arguments:
        index = arguments.index("--limit")
        corner, value = arguments[index + 1].split("=")
        limits[corner] = float(value)
        del arguments[index:index + 2]
    (after_path,) = arguments
    after = read(after_path)
    failures = 0
    for corner, limit in limits.items():
        total = sum(after[(corner, flavour)][1] for flavour in CELL_FLAVOURS)
        passed = total <= limit
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} leakage_{corner} standard cells {total:.3f} uW, at most {limit:.3f} uW")
    print(f"leakage: {len(limits) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    arguments = sys.argv[1:]
    # A fixed figure of an earlier release's database, where the database built beside is another.
    if "--limit" in arguments:
        return held_to_limits(arguments)
    report_only = "--report-only" in arguments
    held = ("slow", "fast")
    if "--held" in arguments:
        index = arguments.index("--held")
        held = tuple(arguments[index + 1].split(","))
        del arguments[index:index + 2]
    before_path, after_path = [argument for argument in arguments if argument != "--report-only"]
    before = read(before_path)
    after = read(after_path)
    failures = 0
    print(f"{'corner':6s} {'flavour':7s} {'cells before':>12s} {'cells after':>11s} {'uW before':>10s} {'uW after':>9s}")
    for corner in ("slow", "fast"):
        for flavour in CELL_FLAVOURS:
            (count_before, leak_before), (count_after, leak_after) = before[(corner, flavour)], after[(corner, flavour)]
            print(f"{corner:6s} {flavour:7s} {count_before:12d} {count_after:11d} {leak_before:10.3f} {leak_after:9.3f}")
        total_before = sum(before[(corner, flavour)][1] for flavour in CELL_FLAVOURS)
        total_after = sum(after[(corner, flavour)][1] for flavour in CELL_FLAVOURS)
        if report_only or corner not in held:
            print(f"INFO leakage_{corner} standard cells {total_before:.3f} uW before, {total_after:.3f} uW after, not held")
            continue
        passed = total_after <= total_before
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} leakage_{corner} standard cells {total_before:.3f} uW before, {total_after:.3f} uW after")
    if report_only:
        print("leakage: reported against the earlier release, not held")
        return 0
    print(f"leakage: {len(held) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
