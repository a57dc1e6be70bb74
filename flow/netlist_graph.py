"""Drivers and loads of a flat gate-level netlist, for the power analysis scripts."""

import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "L", "H"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    """Cells, drivers and loads of a flat netlist as the layout writes it."""

    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(open(path).read()):
            master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def register_group(name):
    """RTL register of a flop instance, without its bit index and the synthesis suffix."""
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def unit(name):
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else ""
