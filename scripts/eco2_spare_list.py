#!/usr/bin/env python3
"""Mark the spares that the ECOs use in the top's spare list, with their new function.

The list is rewritten with a last column, use, which is "unused" or the
function that the ECO's map gives. Every spare of the map must be in the list.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="spare list (TSV) of the ECO'd top")
    parser.add_argument("--map", required=True, help="map written by the ECO stage")
    args = parser.parse_args()

    functions = {}
    with open(args.map) as handle:
        for line in handle:
            match = re.match(r"(\S+)\s+\S+\s+\S+\s+[\d.]+ um\s+(.+)$", line.rstrip())
            if not match:
                sys.exit(f"{args.map}: unparsed line: {line.rstrip()}")
            functions[match[1]] = match[2]
    if not functions:
        sys.exit(f"{args.map} lists no used spare")

    with open(args.spares) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    header, body = rows[0], rows[1:]
    if header[0] != "name" or "use" in header:
        sys.exit(f"{args.spares} is no spare list, or is marked already")
    names = {row[0] for row in body}
    missing = sorted(set(functions) - names)
    if missing:
        sys.exit(f"{args.spares} lacks used spares: {', '.join(missing)}")

    lines = ["\t".join(header + ["use"])]
    lines += ["\t".join(row + [functions.get(row[0], "unused")]) for row in body]
    with open(args.spares, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.spares}: {len(functions)} of {len(body)} spares used")


if __name__ == "__main__":
    main()
