#!/usr/bin/env python3
"""Write a copy of a register-file Liberty view without its power data.

The kit's register-file views carry placeholder clock-pin energies and
leakage. The specification replaces them with a fixed power for each macro,
which the sign-off configuration adds, so the copy keeps timing only.
"""

import argparse
import re
import sys


def strip_groups(text, name):
    """Remove every group `name (...) { ... }`, braces matched."""
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    pieces = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced braces in a {name} group at offset {match.start()}")
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip():
            line_start = match.start()
        pieces.append(text[position:line_start])
        position = index
        if text.startswith("\n", position):
            position += 1
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if not re.search(r"^\s*cell\s*\(", text, re.M):
        sys.exit(f"{args.source}: no cell group")

    text, energies = strip_groups(text, "internal_power")
    text, leakages = strip_groups(text, "leakage_power")
    text, cell_leakages = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\n", "", text, flags=re.M)
    if energies == 0:
        sys.exit(f"{args.source}: no internal_power group found, so the view is not the one expected")
    for word in ("internal_power", "leakage_power", "rise_power", "fall_power"):
        if re.search(r"\b" + word + r"\s*[\(:]", text):
            sys.exit(f"{args.source}: {word} is left after stripping")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{args.target}: {energies} internal_power, {leakages} leakage_power groups and "
          f"{cell_leakages} cell_leakage_power values removed")


if __name__ == "__main__":
    main()
