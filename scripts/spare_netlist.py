#!/usr/bin/env python3
"""Add the spare cells of a placed netlist to the synthesized netlist.

The spares are placed in layout and are not in the RTL, so the netlist that
the final layout is proved equal to is the synthesized one with the spares
added here, connected as placement left them. The scan chain is not in the
synthesized netlist: a spare flop's scan input is tied low like its data input
and its scan enable is the scan_en port, which equivalence holds low.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(spare_\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def statements(text):
    body = re.sub(r"//[^\n]*", "", text)
    return body.split(";")


ANY_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)


def spares(placed):
    found = []
    for statement in statements(placed):
        match = INSTANCE.match(statement)
        if match:
            cell, name, pins = match.groups()
            found.append((cell, name, dict(CONNECTION.findall(pins))))
    return found


def gate_outputs(text):
    """Clock gate output nets by gate instance, gate instances by output net, and the registers that each
    gate's output clocks, spares left out."""
    by_gate = {}
    clocked = {}
    for statement in statements(text):
        match = ANY_INSTANCE.match(statement)
        if not match:
            continue
        pins = dict(CONNECTION.findall(match.group(3)))
        # an escaped name and a plain one are the same instance
        name = match.group(2).lstrip("\\")
        if match.group(1).startswith("ICG") and "GCLK" in pins:
            by_gate[name] = pins["GCLK"]
        elif "CLK" in pins and not name.startswith("spare_"):
            clocked.setdefault(pins["CLK"], set()).add(name)
    registers = {gate: clocked.get(net, set()) for gate, net in by_gate.items()}
    return by_gate, {net: gate for gate, net in by_gate.items()}, registers


def same_gate(gate, placed_registers, synth_registers):
    """The synthesized gate that clocks the registers of a placed gate, which another synthesis of changed RTL
    may have named otherwise. The gate of the same name is taken where it clocks the same registers."""
    wanted = placed_registers.get(gate, set())
    if not wanted:
        return None
    if synth_registers.get(gate) == wanted:
        return gate
    best = max(synth_registers, key=lambda name: len(synth_registers[name] & wanted))
    if len(synth_registers[best] & wanted) * 2 <= len(wanted):
        return None
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", help="spares that an ECO has put to use, one a line; the synthesized netlist of the "
                        "changed RTL holds their function, so they are left out")
    args = parser.parse_args()

    with open(args.synth) as handle:
        synth = handle.read()
    with open(args.placed) as handle:
        placed = handle.read()
    used = set()
    cells = spares(placed)
    if not cells:
        sys.exit(f"{args.placed} holds no spare cells")
    if args.used:
        with open(args.used) as handle:
            used = set(handle.read().split())
        unknown = used - {name for _, name, _ in cells}
        if unknown:
            sys.exit(f"{args.used} names cells that are no spares of {args.placed}: {', '.join(sorted(unknown))}")
        cells = [cell for cell in cells if cell[1] not in used]

    module = re.search(rf"^module\s+{re.escape(args.top)}\b.*?^endmodule", synth, re.M | re.S)
    if not module:
        sys.exit(f"{args.synth} has no module {args.top}")
    declared = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", module.group(0), re.M))

    # a spare flop's clock is its gate's output, which layout may have renamed
    synth_gates, _, synth_registers = gate_outputs(module.group(0))
    _, placed_nets, placed_registers = gate_outputs(placed)

    wires = []
    lines = []
    for cell, name, pins in cells:
        low = None
        for pin, net in pins.items():
            if re.match(r"spare_\w+_low_\d+$", net):
                low = net
        if low is None:
            sys.exit(f"spare {name} has no tied input")
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "SI":
                net = low
            elif pin == "SE":
                net = "scan_en"
            elif pin == "CLK" and (net not in declared or net in placed_nets):
                gate = placed_nets.get(net)
                match = same_gate(gate, placed_registers, synth_registers) if gate else None
                if match is None:
                    sys.exit(f"spare flop {name} takes its clock from {net}, which no clock gate of the synthesized netlist drives")
                net = synth_gates[match]
            if net.startswith("spare_") and net not in wires:
                wires.append(net)
            # an escaped name ends at white space
            connections.append(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})")
        lines.append(f"  {cell} {name} ({', '.join(connections)});")

    addition = "".join(f"  wire {net};\n" for net in wires) + "\n".join(lines) + "\n"
    start, end = module.span()
    text = module.group(0)
    text = text[: text.rindex("endmodule")] + addition + "endmodule"
    with open(args.output, "w") as handle:
        handle.write(f"// {args.synth} with the spare cells of {args.placed}, written by scripts/spare_netlist.py\n")
        handle.write(synth[:start] + text + synth[end:])
    left = f", {len(used)} used ones left out" if args.used else ""
    print(f"{args.output}: {len(cells)} spare cells added to {args.top}{left}")


if __name__ == "__main__":
    main()
