#!/usr/bin/env python3
"""Write a copy of the slice's timing view that holds the top to the slice's port budgets.

The routed slice's view times each port by the slice's real paths, which leave
slack behind most pins, and the top's repairs would spend that slack. In this
copy every budgeted input asks for its data by the mean register clock plus
the input budget, and every budgeted output gives its data at the latest time
that the output budget allows at the slow corner and the earliest that its
hold budget allows at the fast one. The top's layout stages read this copy.
Sign-off and flat timing read the real view.
"""

import argparse
import os
import re
import subprocess
import sys

# the clock period in ps, which a speed grade sets
PERIOD_PS = float(os.environ.get("CLOCK_PERIOD", "1111"))
SETUP_UNCERTAINTY_PS = 33.0
HOLD_UNCERTAINTY_PS = 8.0
INPUTS = re.compile(r"^(hdr_valid|hdr_op\[\d+\]|hdr_data\[\d+\]|cmd_valid|cmd_data\[\d+\]|rst_n)$")
OUTPUTS = re.compile(r"^(res_valid|res_data\[\d+\]|cmd_credit\[\d+\]|ret_drop|ready)$")


def budgets(sdc_path):
    """The budgets as the slice constraints set them at the current clock period."""
    names = ("input_max", "input_min", "output_max", "output_min")
    result = subprocess.run(["tclsh", "scripts/sdc_values.tcl", sdc_path, *names],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"the slice constraints could not be read: {result.stderr.strip()}")
    found = {}
    for line in result.stdout.splitlines():
        name, value = line.split()
        found[name] = float(value)
    if set(found) != set(names):
        sys.exit(f"the slice constraints set only {sorted(found)}")
    return found


def mean_arrival(text, corner):
    match = re.search(rf"^clock {corner}: .*?mean ([0-9.]+),", text, re.M)
    if not match:
        sys.exit(f"the clock report has no mean register arrival at {corner}")
    return float(match.group(1))


def constant_tables(body, kinds, value):
    """Set every table of the given kinds in one timing group to a single value."""
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        rows = re.findall(r'"([^"]*)"', match.group(2))
        new_rows = ", ".join('"' + ",".join(f"{value:.2f}" for _ in row.split(",")) + '"' for row in rows)
        return f"{match.group(1)}values({new_rows});"

    pattern = re.compile(r"((?:" + "|".join(kinds) + r")\s*\([^)]*\)\s*\{\s*)values\((.*?)\);", re.S)
    return pattern.sub(replace, body), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--corner", choices=("slow", "fast"), required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    budget = budgets(args.sdc)
    with open(args.clock_report) as handle:
        report = handle.read()
    mean = mean_arrival(report, "ss" if args.corner == "slow" else "ff")
    with open(args.liberty) as handle:
        text = handle.read()

    # required and given times against the slice's clock pin, with the top's uncertainty added back
    setup = PERIOD_PS - mean - budget["input_max"] - SETUP_UNCERTAINTY_PS
    hold = mean + budget["input_min"] - HOLD_UNCERTAINTY_PS
    if args.corner == "slow":
        clock_to_output = mean + PERIOD_PS - budget["output_max"] - SETUP_UNCERTAINTY_PS
    else:
        clock_to_output = mean - budget["output_min"] + HOLD_UNCERTAINTY_PS

    pins = list(re.finditer(r'pin\("([^"]+)"\)\s*\{', text))
    if not pins:
        sys.exit(f"{args.liberty}: no pin groups")
    pieces = []
    position = 0
    changed = {"input": 0, "output": 0}
    for index, match in enumerate(pins):
        name = match.group(1)
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[match.start():end]
        if INPUTS.match(name):
            groups = re.split(r"(?=timing\(\)\s*\{)", body)
            for number, group in enumerate(groups):
                if "timing_type : setup_rising" in group:
                    groups[number], count = constant_tables(group, ("rise_constraint", "fall_constraint"), setup)
                elif "timing_type : hold_rising" in group:
                    groups[number], count = constant_tables(group, ("rise_constraint", "fall_constraint"), hold)
                else:
                    continue
                if count == 0:
                    sys.exit(f"{name}: a constraint group without tables")
            body = "".join(groups)
            changed["input"] += 1
        elif OUTPUTS.match(name):
            groups = re.split(r"(?=timing\(\)\s*\{)", body)
            for number, group in enumerate(groups):
                if "timing_type : rising_edge" in group:
                    groups[number], count = constant_tables(group, ("cell_rise", "cell_fall"), clock_to_output)
                    if count == 0:
                        sys.exit(f"{name}: a clock-to-output group without delay tables")
            body = "".join(groups)
            changed["output"] += 1
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    if changed["input"] == 0 or changed["output"] == 0:
        sys.exit(f"{args.liberty}: {changed['input']} budgeted inputs and {changed['output']} outputs found")

    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"{args.output}: {changed['input']} inputs at setup {setup:.1f} and hold {hold:.1f} ps, "
          f"{changed['output']} outputs at {clock_to_output:.1f} ps from the clock pin "
          f"(mean register clock {mean:.1f} ps, {args.corner} corner)")


if __name__ == "__main__":
    main()
