#!/usr/bin/env python3
"""Splice the wiring of some nets from one DEF into another.

The base DEF keeps every other line. The routed DEF must hold the same
design; its via definitions must agree with the base's, and no net outside
the list may carry wiring there as a regular net.
"""

import argparse
import re
import sys


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        sys.exit(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Net entries of a NETS section: name -> list of lines, in order."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match and current is None:
            current = match.group(1)
            found[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"unparsed line in NETS: {line.rstrip()}")
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"net {current} does not end")
    return found, order


def connections(text):
    head = re.split(r"\+\s*(?:ROUTED|USE)\b", "".join(text))[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = [name for name in handle.read().split() if name]
    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    start, end = section(base, "VIAS")
    routed_start, routed_end = section(routed, "VIAS")
    if base[start:end + 1] != routed[routed_start:routed_end + 1]:
        sys.exit("the via definitions differ between the two files")

    start, end = section(base, "NETS")
    base_nets, order = entries(base, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)

    for name, text in routed_nets.items():
        wired = any("+ ROUTED" in line or "+ FIXED" in line for line in text)
        if wired and name not in wanted:
            sys.exit(f"net {name} is wired in {args.routed} but is not to be spliced")
    for name in wanted:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"net {name} is missing from one of the files")
        if any("+ ROUTED" in line for line in base_nets[name]):
            sys.exit(f"net {name} is still wired in {args.base}")
        # the connections must match; only the wiring is taken
        pins = connections(base_nets[name])
        if pins != connections(routed_nets[name]):
            sys.exit(f"net {name} connects differently in the two files")
        if len(pins) > 1 and not any("+ ROUTED" in line for line in routed_nets[name]):
            sys.exit(f"net {name} has no wiring in {args.routed}")

    spliced = []
    for name in order:
        spliced.extend(routed_nets[name] if name in wanted else base_nets[name])
    with open(args.output, "w") as handle:
        handle.writelines(base[:start + 1] + spliced + base[end:])
    print(f"{args.output}: wiring of {len(wanted)} nets from {args.routed}")


if __name__ == "__main__":
    main()
