#!/usr/bin/env python3
"""Write the manifest of the hand-off set of rce_slice and rce_top.

Every file of the set must exist and be non-empty, and the spare list of a
level with spare cells must name exactly the spares of its DEF, or no manifest
is written and the script exits with 1. The commit is that of the checkout the
set was made in, marked dirty when the checkout holds changes that are not
committed.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
COLUMNS = ("level", "kind", "corner", "mode", "path", "bytes", "sha256", "commit", "dirty")


def spare_names(def_path):
    """Names of the spare cells that a DEF places; none where the DEF is missing."""
    names = set()
    if not os.path.isfile(def_path):
        return names
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(spare_\S+)", line)
                if found:
                    names.add(found[1])
    return names


def expected(build, top_folder=None, slice_folder=None, spare_folder=""):
    """Rows of (level, kind, corner, mode, path); '-' where a column does not apply."""
    rows = []
    folders = {"rce_slice": slice_folder or os.path.join(build, "rce_slice"), "rce_top": top_folder or os.path.join(build, "rce_top")}
    for level in ("rce_slice", "rce_top"):
        folder = folders[level]
        rows += [
            (level, "database", "-", "-", os.path.join(folder, "final.odb")),
            (level, "def", "-", "-", os.path.join(folder, "final.def")),
            (level, "gds", "-", "-", os.path.join(folder, "final.gds")),
            (level, "lef", "-", "-", os.path.join(folder, f"{level}.lef")),
            (level, "netlist", "-", "-", os.path.join(folder, "final.v")),
        ]
        rows += [(level, "liberty", corner, "views", os.path.join(folder, f"{level}_{corner}.lib")) for corner in CORNERS]
        rows += [(level, "spef", corner, "-", os.path.join(folder, f"{level}_{corner}.spef")) for corner in CORNERS]
        rows += [(level, "sdc", "-", mode, os.path.join("constraints", f"{level}.{mode}.sdc"))
                 for mode in ("func", "shift", "views")]

        # constraints as the timer wrote them: the slice's in its final stage, the top's with its views
        written = ("func", os.path.join(folder, "rce_slice.sdc")) if level == "rce_slice" else \
            ("views", os.path.join(folder, "rce_top.sdc"))
        rows.append((level, "sdc_written", "-", *written))

        # the slice's budget views, which the top was built against
        # An ECO's top reuses those of the top it was made from, while a top built against a slice of another
        # folder has its own.
        if level == "rce_slice":
            budgets = folders["rce_top"] if slice_folder else os.path.join(build, "rce_top")
            rows += [(level, "budget_liberty", corner, "func", os.path.join(budgets, f"slice_budget_{corner}.lib"))
                     for corner in ("slow", "fast")]

        # the place of every spare cell, written beside the manifest
        if spare_names(os.path.join(folder, "final.def")):
            rows.append((level, "spares", "-", "-", os.path.join(spare_folder, f"{level}_spares.tsv")))
    return rows


def stale_spares(rows):
    """Spare lists that do not name exactly the spares of their level's DEF."""
    faults = []
    defs = {level: path for level, kind, _, _, path in rows if kind == "def"}
    for level, kind, _, _, path in rows:
        if kind != "spares" or not os.path.isfile(path) or os.path.getsize(path) == 0:
            continue
        with open(path) as handle:
            listed = {line.split("\t")[0] for line in list(handle)[1:] if line.strip()}
        placed = spare_names(defs[level])
        if listed != placed:
            faults.append(f"stale: {path} does not list the {len(placed)} spares that {defs[level]} places "
                          f"({len(listed)} listed, {len(listed - placed)} of them not placed)")
    return faults


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder holding rce_slice/ and rce_top/")
    parser.add_argument("--output", help="manifest to write, tab-separated")
    parser.add_argument("--list", action="store_true", help="print the expected paths and stop")
    parser.add_argument("--top-folder", help="folder of the top's set in place of BUILD/rce_top, such as an ECO's")
    parser.add_argument("--slice-folder", help="folder of the slice's set in place of BUILD/rce_slice, such as a speed grade's")
    args = parser.parse_args()

    rows = expected(args.build, args.top_folder, args.slice_folder, os.path.dirname(args.output) if args.output else "")
    if args.list:
        for row in rows:
            print(row[-1])
        return
    if not args.output:
        parser.error("--output is required unless --list is given")

    # missing or empty files fail the whole set
    faults = []
    for row in rows:
        path = row[-1]
        if not os.path.isfile(path):
            faults.append(f"missing: {path}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty: {path}")
    faults += stale_spares(rows)
    if faults:
        if os.path.exists(args.output):
            os.remove(args.output)
        print("\n".join(faults))
        sys.exit(f"hand-off set incomplete: {len(faults)} of {len(rows)} files missing, empty or stale, no manifest written")

    commit = git("rev-parse", "HEAD").strip()
    dirty = "yes" if git("status", "--porcelain").strip() else "no"

    lines = ["\t".join(COLUMNS)]
    total = 0
    for level, kind, corner, mode, path in rows:
        size = os.path.getsize(path)
        total += size
        lines.append("\t".join([level, kind, corner, mode, path, str(size), checksum(path), commit, dirty]))
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {args.output}, {len(rows)} files, {total / 1e6:.1f} MB, commit {commit[:12]}"
          f"{' with uncommitted changes' if dirty == 'yes' else ''}")


if __name__ == "__main__":
    main()
