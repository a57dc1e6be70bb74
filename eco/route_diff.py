"""Nets whose wiring differs between two DEF files, and the layers of the wires that differ."""
import re
import sys


def net_wiring(path):
    nets = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = set()
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?$", text)
            if name and match:
                nets[name].add((match.group(1), match.group(2)))
    return nets


def layers(segments):
    found = set()
    for layer, rest in segments:
        found.add(layer)
        for via in re.findall(r"\bVIA(\d)(\d)\b", rest):
            found.add("V" + via[0])
    return found


before = net_wiring(sys.argv[1])
after = net_wiring(sys.argv[2])
changed = sorted(name for name in set(before) | set(after) if before.get(name, set()) != after.get(name, set()))
touched = set()
for name in changed:
    difference = before.get(name, set()) ^ after.get(name, set())
    touched |= layers(difference)
order = lambda layer: (int(layer[1:]), layer[0] == "M")
print(f"nets rerouted: {len(changed)}")
print(f"layers with changed wires or vias: {' '.join(sorted(touched, key=order))}")
for name in changed:
    print(f"  {name}")
