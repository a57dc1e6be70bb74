#!/usr/bin/env python3

import re
import sys

# Each net of the wrapper that reaches a block port is the block's port net and a short join at the
# wrapper. Read with -path, the block's SPEF leaves such nets without parasitics at the top, so the
# flat view would miss the wire from each block pin to the first cell inside. This writes every such
# net whole as a net of the wrapper: the clocks from the wrapper's ports, the inputs from the
# wrapper's registers, and the outputs to them.

CLOCKS = ("clk", "ring_clk")


def main():
    block_spef, wrapper, output = sys.argv[1:4]
    text = open(block_spef).read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    ids = {name: key for key, name in names.items()}
    units = re.search(r"^\*T_UNIT.*?\n\*L_UNIT[^\n]*\n", text, re.M | re.S).group(0)
    nets = {net_id: (total, body) for net_id, total, body
            in re.findall(r"^\*D_NET \*(\d+) (\S+)\n(.*?)^\*END", text, re.M | re.S)}

    # Wrapper pins on each net that reaches the block: (pin, direction, master).
    joins = {clock: [] for clock in CLOCKS}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", open(wrapper).read(), re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", connections))
        if name.startswith("in_"):
            joins.setdefault(pins["QN"], []).append((f"{name}:QN", "O", master))
        if name.startswith("out_"):
            joins.setdefault(pins["D"], []).append((f"{name}:D", "I", master))
        if pins.get("CLK") in CLOCKS:
            joins[pins["CLK"]].append((f"{name}:CLK", "I", master))

    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "spu_wrapper"', '*DIVIDER /', '*DELIMITER :',
             '*BUS_DELIMITER []', units.rstrip("\n"), ""]
    for net, pins in joins.items():
        net_id = ids.get(net)
        if net_id is None or net_id not in nets:
            raise SystemExit(f"no parasitics for the block's port net {net} in {block_spef}")
        # The clocks keep the wrapper's port as their port node; a data net joins at a node of its own.
        port_node = net if net in CLOCKS else f"{net}:0"

        def rename(token):
            if token == net:
                return port_node
            match = re.fullmatch(r"\*(\d+):(\S+)", token)
            if not match:
                raise SystemExit(f"unexpected node {token} in net {net}")
            owner, suffix = match.groups()
            if owner == net_id:
                return f"{net}:{suffix}"
            return f"u_spu/{names[owner]}:{suffix}"

        total, body = nets[net_id]
        sections = re.split(r"^\*(CONN|CAP|RES)\n", body, flags=re.M)
        parts = dict(zip(sections[1::2], sections[2::2]))
        lines.append(f"*D_NET {net} {total}")
        lines.append("*CONN")
        if net in CLOCKS:
            lines.append(f"*P {net} I")
        for entry in parts["CONN"].strip().splitlines():
            fields = entry.split()
            if fields[0] == "*I":
                lines.append(" ".join([fields[0], rename(fields[1])] + fields[2:]))
        for pin, direction, master in pins:
            lines.append(f"*I {pin} {direction} *D {master}")
        lines.append("*CAP")
        count = 0
        # The net's own nodes: its port, its internal nodes and the cell pins that it connects.
        connected = {entry.split()[1] for entry in parts["CONN"].strip().splitlines() if entry.startswith("*I ")}
        for entry in parts.get("CAP", "").strip().splitlines():
            fields = entry.split()
            count += 1
            # A coupling capacitance goes to ground at this net's node.
            own = (fields[1] == net or fields[1].startswith(f"*{net_id}:") or fields[1] in connected
                   or len(fields) == 3)
            lines.append(f"{count} {rename(fields[1] if own else fields[2])} {fields[-1]}")
        lines.append("*RES")
        count = 0
        for entry in parts.get("RES", "").strip().splitlines():
            fields = entry.split()
            count += 1
            lines.append(f"{count} {rename(fields[1])} {rename(fields[2])} {fields[3]}")
        for pin, _, _ in pins:
            count += 1
            lines.append(f"{count} {port_node} {pin} 0.001")
        lines.append("*END")
        lines.append("")
    open(output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
