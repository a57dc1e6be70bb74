#!/usr/bin/env python3
import csv
import math
import os
import re
import sys
import tomllib

SUPPLY_V = 0.63                      # VDD nominal; percentages of both rails are of this
NOMINAL_V = {"VDD": SUPPLY_V, "VSS": 0.0}
RAILS = ("VDD", "VSS")
LOAD_SCALE = 1.25
WORST_COUNT = 10
STRAP_LAYERS = ("M5", "M6", "M7", "M8", "M9")
BUMP_REACH_UM = 10.0                 # feed points nearer than this to one another belong to one bump
GRID_COLUMNS = 12
GRID_ROWS = 4
AROUND_UM = 4.0                      # standard cells this near a macro's outline (past its 2 um halo) show the grid around it
BUCKET_UM = 10.0
MACRO_PREFIX = "fakeram"
NOT_STRAPS = {"DRCFILL", "FILLWIRE", "FILLWIREOPC", "FOLLOWPIN", "BLOCKAGEWIRE"}
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}


# DEF

class Strap:
    """One straight piece of a special net's wiring on one layer, in um."""

    def __init__(self, net, layer, vertical, centre, width, low, high):
        self.net, self.layer, self.vertical = net, layer, vertical
        self.centre, self.width, self.low, self.high = centre, width, low, high

    def distance(self, x, y):
        """Distance from (x, y) to the strap's centre line."""
        across, along = (x, y) if self.vertical else (y, x)
        beyond = max(self.low - along, 0.0, along - self.high)
        return math.hypot(across - self.centre, beyond)

    def overlaps(self, box):
        x0, y0, x1, y1 = box
        half = self.width / 2.0
        if self.vertical:
            return self.centre - half < x1 and self.centre + half > x0 and self.low < y1 and self.high > y0
        return self.centre - half < y1 and self.centre + half > y0 and self.low < x1 and self.high > x0

    def describe(self):
        axis, span = ("x", "y") if self.vertical else ("y", "x")
        return f"{axis} = {self.centre:.3f}, {self.width:.3f} wide, {span} {self.low:.3f} to {self.high:.3f}"


def special_wiring(lines, scale, keep_layers):
    """Straps of each special net from the lines of a SPECIALNETS section: {net: [Strap]}.

    Walks the tokens of each net's statement: "- NET", then paths that start at "+ ROUTED", "+ FIXED",
    "+ COVER", "+ SHIELD net" or "NEW", each a layer, a width and points "( x y [ext] )" where "*"
    repeats the previous coordinate, with via names and "+ SHAPE", "+ STYLE", "+ MASK" in between.
    Each pair of consecutive points on a path of non-zero width gives a straight piece.
    """
    straps = {}
    net = None
    path = None          # [layer, width, shape, last point]
    expect = None        # what the next plain token is: "net", "layer", "width", "skip", "shield"
    tokens = (token for line in lines for token in line.split())
    for token in tokens:
        if expect == "net":
            net, expect, path = token, None, None
            straps.setdefault(net, [])
            continue
        if expect == "shield":
            expect = "layer"
            continue
        if expect == "layer":
            path = [token, 0.0, None, None]
            expect = "width"
            continue
        if expect == "width":
            path[1] = float(token) / scale
            expect = None
            continue
        if expect == "skip":
            expect = None
            continue
        if token == "-":
            expect = "net"
        elif token == "NEW":
            expect = "layer"
        elif token == "+":
            keyword = next(tokens, "")
            if keyword in ("ROUTED", "FIXED", "COVER"):
                expect = "layer"
            elif keyword == "SHIELD":
                expect = "shield"
            elif keyword == "SHAPE" and path is not None:
                path[2] = next(tokens, "")
            elif keyword in ("STYLE", "MASK") and path is not None:
                expect = "skip"
            else:
                path = None
        elif token == "MASK" and path is not None:
            expect = "skip"
        elif token == "(" and path is not None:
            coordinates = []
            for value in tokens:
                if value == ")":
                    break
                coordinates.append(value)
            last = path[3]
            x = last[0] if coordinates[0] == "*" else float(coordinates[0]) / scale
            y = last[1] if coordinates[1] == "*" else float(coordinates[1]) / scale
            point = (x, y)
            layer, width, shape, _ = path
            if last is not None and width > 0 and layer in keep_layers and shape not in NOT_STRAPS:
                if last[0] == x and last[1] != y:
                    straps[net].append(Strap(net, layer, True, x, width, min(last[1], y), max(last[1], y)))
                elif last[1] == y and last[0] != x:
                    straps[net].append(Strap(net, layer, False, y, width, min(last[0], x), max(last[0], x)))
            path[3] = point
        elif token == ";":
            net, path, expect = None, None, None
    return {name: merge_straps(pieces) for name, pieces in straps.items()}


def merge_straps(pieces):
    """Joins pieces of one layer, direction, centre line and width that touch or overlap."""
    merged = []
    key = lambda strap: (strap.layer, strap.vertical, round(strap.centre, 4), round(strap.width, 4), strap.low)
    for strap in sorted(pieces, key=key):
        last = merged[-1] if merged else None
        if (last is not None and last.layer == strap.layer and last.vertical == strap.vertical
                and abs(last.centre - strap.centre) < 1e-4 and abs(last.width - strap.width) < 1e-4
                and strap.low <= last.high + 1e-4):
            last.high = max(last.high, strap.high)
        else:
            merged.append(Strap(strap.net, strap.layer, strap.vertical, strap.centre, strap.width,
                                strap.low, strap.high))
    return merged


def read_def(path, nets):
    """Units, die, core, components {name: (master, x, y, orient)} and straps {net: [Strap]}."""
    scale = 1000.0
    die = None
    rows = []
    components = {}
    special = []
    section = None
    statement = []
    seen = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    section = None
                    seen.add("COMPONENTS")
                    continue
                statement.append(text)
                if text.endswith(";"):
                    tokens = " ".join(statement).split()
                    statement = []
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in tokens:
                            at = tokens.index(keyword)
                            components[tokens[1]] = (tokens[2], float(tokens[at + 2]) / scale,
                                                     float(tokens[at + 3]) / scale, tokens[at + 5])
                            break
                    else:
                        components[tokens[1]] = (tokens[2], None, None, None)
            elif section == "SPECIALNETS":
                if text.startswith("END SPECIALNETS"):
                    section = None
                    seen.add("SPECIALNETS")
                    if "COMPONENTS" in seen:
                        break
                    continue
                special.append(text)
            elif text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif text.startswith("ROW "):
                tokens = text.split()
                x, y = float(tokens[3]) / scale, float(tokens[4]) / scale
                count_x, count_y = int(tokens[7]), int(tokens[9])
                step_x = float(tokens[11]) / scale if len(tokens) > 12 else 0.0
                rows.append((x, y, x + count_x * step_x, count_y))
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
            elif text.startswith("NETS ") and "COMPONENTS" in seen:
                break

    core = None
    if rows:
        heights = sorted({round(row[1], 4) for row in rows})
        steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper - lower > 1e-6]
        row_height = min(steps) if steps else 0.0
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
    else:
        row_height = 0.0
    straps = special_wiring(special, scale, set(STRAP_LAYERS))
    return {"die": die, "core": core, "row_height": row_height, "components": components,
            "straps": {net: straps.get(net, []) for net in nets}}


# BUMPS

def read_bumps(path):
    """Bumps of each net from the feed points: {net: [(centre x, centre y, [points], [strap x])]}.

    Feed points within BUMP_REACH_UM of one another (chained) belong to one bump; its centre is the
    centre of its feed points' extent.
    """
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    bumps = {}
    for net, points in sources.items():
        points = [(float(x), float(y)) for _, x, y in points]
        group_of = list(range(len(points)))

        def root(index):
            while group_of[index] != index:
                group_of[index] = group_of[group_of[index]]
                index = group_of[index]
            return index

        for i, (xi, yi) in enumerate(points):
            for j in range(i):
                xj, yj = points[j]
                if math.hypot(xi - xj, yi - yj) <= BUMP_REACH_UM:
                    group_of[root(i)] = root(j)
        groups = {}
        for index, point in enumerate(points):
            groups.setdefault(root(index), []).append(point)
        bumps[net] = []
        for members in groups.values():
            xs = [x for x, _ in members]
            ys = [y for _, y in members]
            bumps[net].append(((min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0, members,
                               sorted(set(xs))))
        bumps[net].sort(key=lambda bump: (bump[1], bump[0]))
    return bumps


# SIGN-OFF

def read_nodes(path, nominal):
    """Nodes of a rail: [(drop V, instance, terminal, layer, x, y)]."""
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        column = {name.strip(): index for index, name in enumerate(header)}
        at = [column[name] for name in ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")]
        for row in reader:
            if not row:
                continue
            instance, terminal, layer, x, y, volts = (row[index] for index in at)
            volts = float(volts)
            drop = nominal - volts if nominal > 0 else volts
            nodes.append((drop, instance, terminal, layer, float(x), float(y)))
    return nodes


def read_powers(path):
    """Instance powers in W that sign-off gave the solver, from the rail's script in IR_DIR, if it is there."""
    if not os.path.exists(path):
        return {}
    found = re.search(r"set ::so::watts \[list ((?:\s*\"[^\"]*\")*)\s*\]", open(path).read())
    if not found:
        return {}
    values = re.findall(r'"([^"]*)"', found.group(1))
    powers = {}
    for name, watts in zip(values[0::2], values[1::2]):
        try:
            powers[name] = float(watts)
        except ValueError:
            pass
    return powers


def read_log(path):
    """Figures of a sign-off IR log: {"worst": text, "percent": text, "average": text}."""
    figures = {}
    if not os.path.exists(path):
        return figures
    patterns = {"worst": r"Worstcase IR drop\s*:\s*(\S+)\s*V", "percent": r"Percentage drop\s*:\s*(\S+)\s*%",
                "average": r"Average IR drop\s*:\s*(\S+)\s*V", "power": r"Total power\s*:\s*(\S+)\s*W"}
    text = open(path).read()
    for name, pattern in patterns.items():
        found = re.search(pattern, text)
        if found:
            figures[name] = found.group(1)
    return figures


# PLACES

def macro_sizes(ir_dir):
    """Macro sizes from the sign-off run's macro views (IR_DIR/../macros/MASTER/*.lef): {master: (w, h)}.

    The views are the masters' abstracts as sign-off read them; without them an outline is estimated.
    """
    sizes = {}
    folder = os.path.join(os.path.dirname(os.path.abspath(ir_dir.rstrip("/"))), "macros")
    if not os.path.isdir(folder):
        return sizes
    for master in sorted(os.listdir(folder)):
        directory = os.path.join(folder, master)
        if not os.path.isdir(directory):
            continue
        for name in sorted(os.listdir(directory)):
            if not name.endswith(".lef"):
                continue
            text = open(os.path.join(directory, name)).read()
            for block in re.split(r"^\s*MACRO\s+", text, flags=re.M)[1:]:
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block, re.M)
                if not size:
                    continue
                # A sign-off view is named for its use; FOREIGN names the master that it stands for.
                foreign = re.search(r"^\s*FOREIGN\s+(\S+)", block, re.M)
                macro = foreign.group(1) if foreign else block.split()[0]
                sizes.setdefault(macro, (float(size.group(1)), float(size.group(2))))
    return sizes


def instance_box(name, node, layout, sizes):
    """The instance's outline in um and how it was found.

    A macro takes its size from its view. Otherwise the size comes from the node: the solver puts a
    standard cell's node at the middle of its rail, so at the cell's middle across, and the cell is a
    row high; a macro's node sits at the middle of its supply stripes.
    """
    master, x0, y0, orient = layout["components"].get(name, (None, None, None, None))
    if x0 is None:
        return None, "not placed"
    if master in sizes:
        width, height = sizes[master]
        if orient in SWAPPED_ORIENTS:
            width, height = height, width
        return (x0, y0, x0 + width, y0 + height), f"{master} view"
    width = 2.0 * (node[4] - x0)
    if master is not None and master.startswith(MACRO_PREFIX):
        return (x0, y0, x0 + width, y0 + 2.0 * (node[5] - y0)), "from its node"
    return (x0, y0, x0 + width, y0 + layout["row_height"]), "from its node and the row height"


def master_of(layout, name):
    component = layout["components"].get(name)
    if component is None:
        component = layout["components"].get(name.replace("\\", ""))
    return component[0] if component else "?"


def is_macro(master):
    return master.startswith(MACRO_PREFIX)


def nearest_per_side(straps, layer, x, y):
    """The nearest strap of a layer on each side of (x, y): [(side, strap, distance)]."""
    pieces = [strap for strap in straps if strap.layer == layer]
    found = []
    for side in ("low", "high"):
        best = None
        for strap in pieces:
            across = x if strap.vertical else y
            if (strap.centre <= across) != (side == "low"):
                continue
            distance = strap.distance(x, y)
            if best is None or distance < best[1]:
                best = (strap, distance)
        if best is not None:
            strap = best[0]
            name = ("west" if side == "low" else "east") if strap.vertical else ("south" if side == "low" else "north")
            found.append((name, strap, best[1]))
    return found


# REPORT

def mv(volts):
    return volts * 1000.0


def pct(volts):
    return 100.0 * volts / SUPPLY_V


def table(header, rows, right=()):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if index in right else str(cell).ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def grid_lines(values, column_edges, row_edges, mark):
    lines = []
    header = " " * 17 + "".join(f"{column_edges[column]:>8.1f}" for column in range(GRID_COLUMNS))
    lines.append(header + "   <- x from, um")
    for row in reversed(range(GRID_ROWS)):
        cells = []
        for column in range(GRID_COLUMNS):
            value = values.get((column, row))
            text = "-" if value is None else f"{value:.2f}"
            if (column, row) == mark:
                text += "*"
            cells.append(f"{text:>8}")
        lines.append(f"  y {row_edges[row]:6.1f}-{row_edges[row + 1]:6.1f}" + "".join(cells))
    return lines


def rail_report(net, ir_dir, layout, bumps, sizes):
    out = []
    nodes = read_nodes(os.path.join(ir_dir, f"{net}.voltage.csv"), NOMINAL_V[net])
    nodes.sort(key=lambda node: (-node[0], node[1]))
    log = read_log(os.path.join(ir_dir, f"{net}.log"))
    straps = layout["straps"][net]
    other_net = "VSS" if net == "VDD" else "VDD"
    other_straps = layout["straps"].get(other_net, [])

    worst = nodes[0]
    average = sum(node[0] for node in nodes) / len(nodes)
    title = f"{net} (nominal {NOMINAL_V[net]:.2f} V, drop = {f'{SUPPLY_V:.2f} V - V' if NOMINAL_V[net] > 0 else 'V'})"
    out.append(title)
    out.append("=" * len(title))
    out.append(f"Nodes: {len(nodes)} instance supply pins in {net}.voltage.csv")
    out.append(f"Worst drop:            {mv(worst[0]):7.3f} mV  {pct(worst[0]):5.2f}% of {SUPPLY_V:.2f} V")
    out.append(f"Worst at {LOAD_SCALE:.2f} x load:   {mv(worst[0]) * LOAD_SCALE:7.3f} mV  "
               f"{pct(worst[0]) * LOAD_SCALE:5.2f}% of {SUPPLY_V:.2f} V")
    out.append(f"Average drop:          {mv(average):7.3f} mV  {pct(average):5.2f}% (over these instance nodes; "
               f"sign-off's Average IR drop, below, is not the mean over these nodes and differs)")
    if log:
        ours_worst = f"{worst[0]:.2e}"
        ours_percent = f"{pct(worst[0]):.2f}"
        agree = log.get("worst") is not None and float(log["worst"]) == float(ours_worst) \
            and log.get("percent") is not None and float(log["percent"]) == float(ours_percent)
        out.append(f"Sign-off {net}.log:      Worstcase IR drop {log.get('worst', '?')} V, "
                   f"Percentage drop {log.get('percent', '?')} %, Average IR drop {log.get('average', '?')} V, "
                   f"Total power {log.get('power', '?')} W")
        out.append(f"This report, same form: Worstcase IR drop {ours_worst} V, Percentage drop {ours_percent} %: "
                   + ("AGREES with sign-off" if agree else "DIFFERS from sign-off"))
    else:
        out.append(f"Sign-off {net}.log: not found, no comparison")
    out.append("")

    out.append("Ten worst nodes")
    rows = []
    for rank, node in enumerate(nodes[:WORST_COUNT], 1):
        drop, instance, terminal, layer, x, y = node
        rows.append((rank, instance, master_of(layout, instance), layer, f"{x:.3f}", f"{y:.3f}",
                     f"{mv(drop):.3f}", f"{pct(drop):.2f}"))
    out += table(("#", "instance", "master", "layer", "x um", "y um", "drop mV", "%"), rows, right={0, 4, 5, 6, 7})
    out.append("")

    drop, instance, terminal, layer, x, y = worst
    master = master_of(layout, instance)
    out.append(f"Where the worst node sits: {instance} ({master}), {terminal} at ({x:.3f}, {y:.3f})")
    placed = layout["components"].get(instance)
    box, box_source = instance_box(instance, worst, layout, sizes)
    if placed and placed[1] is not None:
        out.append(f"  placed at ({placed[1]:.3f}, {placed[2]:.3f}) {placed[3]}"
                   + (f", outline ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) ({box_source})"
                      if box else ""))
    by_distance = sorted(bumps.get(net, []), key=lambda bump: math.hypot(bump[0] - x, bump[1] - y))
    if by_distance:
        out.append(f"  {net} bumps (centre of the bump's feed points; its M9 straps; distance to the centre "
                   f"and to the nearest feed point):")
        for rank, (bx, by, points, strap_xs) in enumerate(by_distance[:2], 1):
            nearest_point = min(math.hypot(px - x, py - y) for px, py in points)
            out.append(f"    {'nearest' if rank == 1 else 'second '}  ({bx:.3f}, {by:.3f}), "
                       f"{len(points)} feed points on M9 x = {', '.join(f'{value:.3f}' for value in strap_xs)}: "
                       f"{math.hypot(bx - x, by - y):.3f} um, {nearest_point:.3f} um to a feed point")
    else:
        out.append(f"  no {net} bumps in the power sources")
    fed_xs = {round(value, 3) for bump in bumps.get(net, []) for value in bump[3]}
    out.append(f"  nearest {net} straps on each side (centre line, width, extent; distance from the node "
               f"to the centre line):")
    for layer in STRAP_LAYERS:
        found = nearest_per_side(straps, layer, x, y)
        if not found:
            out.append(f"    {layer}: none")
            continue
        for index, (side, strap, distance) in enumerate(found):
            feeds = " (carries bump feed points)" if layer == "M9" and strap.vertical \
                and round(strap.centre, 3) in fed_xs else ""
            out.append(f"    {layer if index == 0 else '':3} {side:5} {strap.describe()}: {distance:.3f} um{feeds}")
    if box:
        over = []
        for layer in STRAP_LAYERS:
            own = [strap for strap in straps if strap.layer == layer and strap.overlaps(box)]
            others = [strap for strap in other_straps if strap.layer == layer and strap.overlaps(box)]
            centres = ", ".join(f"{strap.centre:.3f}" for strap in own[:12]) + (", ..." if len(own) > 12 else "")
            over.append(f"    {layer}: {len(own)} {net}" + (f" ({'x' if own[0].vertical else 'y'} = {centres})"
                                                            if own else "") + f", {len(others)} {other_net}")
        crossing = sum(1 for strap in straps if strap.overlaps(box))
        out.append(f"  a {net} strap over {instance}: {'yes' if crossing else 'no'}; straps over its outline by layer:")
        out += over
    out.append("")

    macros = {}
    buckets = {}
    for node in nodes:
        if is_macro(master_of(layout, node[1])):
            if node[1] not in macros or node[0] > macros[node[1]][0]:
                macros[node[1]] = node
        else:
            buckets.setdefault((int(node[4] // BUCKET_UM), int(node[5] // BUCKET_UM)), []).append(node)
    powers = read_powers(os.path.join(ir_dir, f"{net}.tcl"))
    out.append(f"Drop by macro: the worst {net} node of each macro; the power sign-off gave it ({net}.tcl); the "
               f"worst standard-cell node within {AROUND_UM:.0f} um of its outline (the grid around it); the M5 "
               f"straps of each net over its outline; the nearest {net} M5 strap to its node")
    rows = []
    for rank, (name, node) in enumerate(sorted(macros.items(), key=lambda item: (-item[1][0], item[0])), 1):
        component = layout["components"].get(name, ("?", None, None, "?"))
        place = f"({component[1]:.3f}, {component[2]:.3f}) {component[3]}" if component[1] is not None else "?"
        macro_box, _ = instance_box(name, node, layout, sizes)
        own_m5 = sum(1 for strap in straps if strap.layer == "M5" and macro_box and strap.overlaps(macro_box))
        other_m5 = sum(1 for strap in other_straps if strap.layer == "M5" and macro_box and strap.overlaps(macro_box))
        m5 = [strap.distance(node[4], node[5]) for strap in straps if strap.layer == "M5"]
        around = None
        if macro_box:
            x0, y0, x1, y1 = (macro_box[0] - AROUND_UM, macro_box[1] - AROUND_UM,
                              macro_box[2] + AROUND_UM, macro_box[3] + AROUND_UM)
            for column in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
                for row in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                    for cell in buckets.get((column, row), ()):
                        if x0 <= cell[4] <= x1 and y0 <= cell[5] <= y1 and (around is None or cell[0] > around):
                            around = cell[0]
        watts = powers.get(name, powers.get(name.replace("\\", "")))
        rows.append((rank, name, component[0], place, f"({node[4]:.3f}, {node[5]:.3f})", f"{mv(node[0]):.3f}",
                     f"{pct(node[0]):.2f}", f"{watts * 1000.0:.2f}" if watts is not None else "-",
                     f"{mv(around):.3f}" if around is not None else "-", f"{own_m5}/{other_m5}",
                     f"{min(m5):.3f}" if m5 else "-"))
    if rows:
        out += table(("#", "instance", "master", "placed", "node", "drop mV", "%", "mW", "cells around mV",
                      f"M5 {net}/{other_net}", f"to M5 {net} um"), rows, right={0, 5, 6, 7, 8, 9, 10})
    else:
        out.append("  no macros")
    out.append("")

    core = layout["core"] or layout["die"]
    column_width = (core[2] - core[0]) / GRID_COLUMNS
    row_height = (core[3] - core[1]) / GRID_ROWS
    column_edges = [core[0] + column * column_width for column in range(GRID_COLUMNS + 1)]
    row_edges = [core[1] + row * row_height for row in range(GRID_ROWS + 1)]
    worst_bin, sums, counts = {}, {}, {}
    for node in nodes:
        if is_macro(master_of(layout, node[1])):
            continue
        column = min(GRID_COLUMNS - 1, max(0, int((node[4] - core[0]) / column_width)))
        row = min(GRID_ROWS - 1, max(0, int((node[5] - core[1]) / row_height)))
        key = (column, row)
        worst_bin[key] = max(worst_bin.get(key, 0.0), node[0])
        sums[key] = sums.get(key, 0.0) + node[0]
        counts[key] = counts.get(key, 0) + 1
    worst_values = {key: mv(value) for key, value in worst_bin.items()}
    mean_values = {key: mv(sums[key] / counts[key]) for key in sums}
    out.append(f"Drop by region over standard-cell nodes ({sum(counts.values())} nodes: every instance but the "
               f"macros, fillers and taps included), core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, "
               f"{core[3]:.3f}) in {GRID_COLUMNS} columns of {column_width:.3f} um by {GRID_ROWS} rows of "
               f"{row_height:.3f} um, north row first")
    if worst_values:
        top = max(worst_values, key=lambda key: worst_values[key])
        out.append("Worst drop by region, mV (* worst bin)")
        out += grid_lines(worst_values, column_edges, row_edges, top)
        top_mean = max(mean_values, key=lambda key: mean_values[key])
        out.append("Mean drop by region, mV (* highest mean)")
        out += grid_lines(mean_values, column_edges, row_edges, top_mean)
        worst_cell = next(node for node in nodes if not is_macro(master_of(layout, node[1])))
        out.append(f"Worst standard-cell node: {worst_cell[1]} ({master_of(layout, worst_cell[1])}) at "
                   f"({worst_cell[4]:.3f}, {worst_cell[5]:.3f}), {mv(worst_cell[0]):.3f} mV")
    out.append("")
    return out


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_map.py IR_DIR POWER_SOURCES_TOML FINAL_DEF")
    ir_dir, sources_path, def_path = sys.argv[1:4]
    for path in [os.path.join(ir_dir, f"{net}.voltage.csv") for net in RAILS] + [sources_path, def_path]:
        if not os.path.exists(path):
            sys.exit(f"drop_map.py: no {path}")
    layout = read_def(def_path, RAILS)
    bumps = read_bumps(sources_path)
    sizes = macro_sizes(ir_dir)

    out = ["Static IR drop by place",
           f"  sign-off ir folder: {ir_dir}",
           f"  bump feed points:   {sources_path} ("
           + ", ".join(f"{net} {sum(len(bump[2]) for bump in bumps.get(net, []))} points under "
                       f"{len(bumps.get(net, []))} bumps" for net in RAILS) + ")",
           f"  routed DEF:         {def_path}",
           "  straps (M5 to M9): " + "; ".join(
               f"{net} " + ", ".join(f"{layer} {sum(1 for strap in layout['straps'][net] if strap.layer == layer)}"
                                     for layer in STRAP_LAYERS) for net in RAILS),
           f"  drop is against {SUPPLY_V:.2f} V on VDD and 0 V on VSS; percentages are of {SUPPLY_V:.2f} V; "
           f"a static drop is linear in the load, so {LOAD_SCALE:.2f} x load gives {LOAD_SCALE:.2f} x the drop",
           ""]
    for net in RAILS:
        out += rail_report(net, ir_dir, layout, bumps, sizes)
    sys.stdout.write("\n".join(out).rstrip("\n") + "\n")


if __name__ == "__main__":
    main()
