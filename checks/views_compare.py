import argparse
import re
import sys
from pathlib import Path

GROUPS = ["vox", "par", "map", "ring", "scan"]
MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}

parser = argparse.ArgumentParser()
parser.add_argument("--bound", type=float, required=True, help="largest allowed difference, ps")
parser.add_argument("folder", type=Path)
arguments = parser.parse_args()


def figures(path):
    if not path.exists():
        sys.exit(f"no figures in {path}")
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[0] not in ("in", "out") or words[2] not in ("setup", "hold"):
            sys.exit(f"{path}: line of an unknown form: {line}")
        direction, port, check, slack, sram = words
        found[(direction, port, check)] = (None if slack == "none" else float(slack), sram == "1")
    if not found:
        sys.exit(f"{path} is empty")
    return found


def group(port):
    return port.split("_")[0] if port.split("_")[0] in GROUPS else "other"


faults = []
worst = {}
compared = {}
for mode in MODES:
    for corner, label in CORNERS.items():
        model = figures(arguments.folder / f"{mode}_{corner}_model.txt")
        flat = figures(arguments.folder / f"{mode}_{corner}_flat.txt")
        if model.keys() != flat.keys():
            faults.append(f"{mode} {label}: the two views time different registers")
        print(f"\n{mode} {label}: slack in ps, model minus flat")
        print(f"{'port':18} {'dir':4} {'check':6} {'model':>10} {'flat':>10} {'diff':>7}")
        for key in sorted(model.keys() & flat.keys(), key=lambda key: (GROUPS.index(group(key[1])) if group(key[1]) in GROUPS else 9, key)):
            direction, port, check = key
            model_slack, model_sram = model[key]
            flat_slack, flat_sram = flat[key]
            mark = " estimate" if model_sram or flat_sram else ""
            if model_slack is None or flat_slack is None:
                if (model_slack is None) != (flat_slack is None):
                    faults.append(f"{mode} {label} {port} {check}: timed in one view only")
                print(f"{port:18} {direction:4} {check:6} {str(model_slack or '-'):>10} {str(flat_slack or '-'):>10} {'-':>7}")
                continue
            difference = model_slack - flat_slack
            print(f"{port:18} {direction:4} {check:6} {model_slack:10.1f} {flat_slack:10.1f} {difference:7.1f}{mark}")
            if abs(difference) > arguments.bound:
                faults.append(f"{mode} {label} {port} {check}: model {model_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                              f"{difference:+.1f} ps beyond {arguments.bound} ps")
            name = group(port)
            compared[(mode, name)] = compared.get((mode, name), 0) + 1
            if abs(difference) > abs(worst.get((mode, label, name), 0.0)):
                worst[(mode, label, name)] = difference

        # Registered paths through the block
        for direction in ("in", "out"):
            for check in ("setup", "hold"):
                slacks = [(model[key][0], key[1]) for key in model
                          if key[0] == direction and key[2] == check and model[key][0] is not None]
                if slacks:
                    slack, port = min(slacks)
                    print(f"worst {check} {'into' if direction == 'in' else 'out of'} the block with the model: "
                          f"{slack:.1f} ps ({port})")

# Every group must be compared in the functional mode, and scan in the shift mode too.
for needed in [("func", name) for name in GROUPS] + [("shift", "scan")]:
    if not compared.get(needed):
        faults.append(f"{needed[0]}: no {needed[1]}_ port was compared")

print(f"\nlargest difference by group, ps (bound {arguments.bound})")
for mode in MODES:
    for label in CORNERS.values():
        row = "  ".join(f"{name} {worst.get((mode, label, name), 0.0):+.1f}" for name in GROUPS)
        print(f"{mode:5} {label}  {row}")

for text in faults:
    print(f"FAIL {text}")
if faults:
    print(f"VIEWS CHECK FAIL ({len(faults)} faults)")
    sys.exit(1)
print("VIEWS CHECK PASS")
