#!/usr/bin/env python3
"""Hold a routed level to the cell-mix targets of the specification that sign-off does not measure.

A figure over its bar is a MISS, and one that can't be measured is a FAIL. Either gives exit code 1.
"""

import argparse
import glob
import math
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_floorplan import Layout, area, is_spare

SLVT_MAX = 25.0
HOLD_MAX = 8.0
UTILIZATION_MAX = 52.0

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
# The timing repair names every buffer that it inserts for hold hold<N>, in every stage and in the ECO.
# Port buffers and the clock tree's delay buffers are inserted for other reasons and are not counted.
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
PORT_BUFFER_NAME = re.compile(r"(^|[./])(port_buffer|input|output)\d+$")
TRACE_DEPTH = 64


def bare(name):
    return name.replace("\\", "")


def options_level(report):
    return report.level


class Report:
    def __init__(self, level):
        self.level = level
        self.lines = []

    def add(self, verdict, key, text):
        self.lines.append((verdict, key, text))
        print(f"{verdict:5} {self.level} {key}: {text}", flush=True)

    def judge(self, ok, key, text):
        self.add("PASS" if ok else "MISS", key, text)

    def note(self, text):
        print(f"      {self.level} {text}", flush=True)

    def summary(self):
        counts = {verdict: sum(line[0] == verdict for line in self.lines) for verdict in ("PASS", "MISS", "FAIL")}
        print(f"{self.level}: {counts['PASS']} passed, {counts['MISS']} missed, {counts['FAIL']} failed")
        return 0 if counts["PASS"] == len(self.lines) and self.lines else 1


# pin directions and classes from the LEF views
def read_cell_views(paths):
    views = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction[1] if direction else "", use[1] if use else "SIGNAL")
            views[name] = {"class": " ".join(kind[1].split()) if kind else "", "pins": pins}
    return views


def is_fill(master, views):
    return views.get(master, {}).get("class", "") == "CORE SPACER" or bool(FILL.match(master))


def is_tap(master, views):
    return views.get(master, {}).get("class", "") == "CORE WELLTAP" or bool(TAP.match(master))


def is_physical(master, views):
    return is_fill(master, views) or is_tap(master, views)


def flavour(master):
    found = FLAVOUR.search(master)
    return found[1] if found else ""


def read_netlist(path, level):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError("no module in the netlist")
    if module[1] != level:
        raise ValueError(f"the netlist's module is {module[1]}, not {level}")
    instances = {}
    unread = []
    for statement in module[3].split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign|supply0|supply1)\b", statement):
            continue
        found = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not found:
            unread.append(statement[:80])
            continue
        instances[found[2].lstrip("\\")] = found[1]
    if unread:
        raise ValueError(f"{len(unread)} statements not read, such as: {unread[0]}")
    return instances


# clock source of every flop, through buffers and inverters
class ClockTrace:
    def __init__(self, layout, views):
        self.layout = layout
        self.views = views
        self.net_of = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                self.net_of[component, bare(pin)] = net
        self.known = {}

    def direction(self, component, pin):
        master = self.layout.components[component]["master"]
        return self.views.get(master, {}).get("pins", {}).get(bare(pin), ("", ""))[0]

    def clock_pin(self, master):
        pins = self.views.get(master, {}).get("pins", {})
        clocks = [pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use == "CLOCK"]
        return clocks[0] if len(clocks) == 1 else ("CLK" if "CLK" in pins else None)

    def step(self, net):
        connections = self.layout.nets.get(net)
        if connections is None:
            return ("unknown", f"net {net} is not in the NETS section"), None
        missing = [component for component, _ in connections if component != "PIN" and component not in self.layout.components]
        if missing:
            return ("unknown", f"net {net} names component {missing[0]}, which is not placed"), None
        drivers = [(component, pin) for component, pin in connections
                   if component != "PIN" and self.direction(component, pin) == "OUTPUT"]
        if len(drivers) > 1:
            return ("unknown", f"net {net} has {len(drivers)} drivers"), None
        if not drivers:
            ports = [pin for component, pin in connections if component == "PIN"]
            if ports:
                return ("root", f"port {ports[0]}"), None
            return ("unknown", f"net {net} has no driver"), None
        component, pin = drivers[0]
        master = self.layout.components[component]["master"]
        if CLOCK_GATE.match(master):
            return ("gated", component), None
        if REPEATER.match(master):
            inputs = [name for name, (direction, use) in self.views[master]["pins"].items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND")]
            if len(inputs) != 1 or (component, inputs[0]) not in self.net_of:
                return ("unknown", f"{master} {component} has no single connected input"), None
            return None, self.net_of[component, inputs[0]]
        return ("root", f"{master} {component}"), None

    def source(self, net):
        path = []
        result = None
        while result is None:
            if net in self.known:
                result = self.known[net]
                break
            if len(path) >= TRACE_DEPTH:
                result = ("unknown", f"no gate or root within {TRACE_DEPTH} buffers of net {path[0]}")
                break
            path.append(net)
            result, net = self.step(net)
        for seen in path:
            self.known[seen] = result
        return result

    def of_instance(self, component):
        master = self.layout.components[component]["master"]
        pin = self.clock_pin(master)
        if pin is None:
            return ("unknown", f"{master} has no clock pin in its LEF")
        if (component, pin) not in self.net_of:
            return ("unknown", f"clock pin {pin} of {component} is not connected")
        return self.source(self.net_of[component, pin])


def measure(report, layout, views, netlist_instances):
    components = layout.components
    macros = {name: part for name, part in components.items() if part["class"] == "BLOCK"}
    physical = {name: part for name, part in components.items() if name not in macros and is_physical(part["master"], views)}
    cells = {name: part for name, part in components.items() if name not in macros and name not in physical}
    cell_area = sum(area(part["box"]) for part in cells.values())
    spares = {name for name in cells if is_spare(name)}
    spare_area = sum(area(cells[name]["box"]) for name in spares)
    base_area = cell_area - spare_area

    # netlist against the DEF's logic cells
    if netlist_instances is not None:
        placed = {bare(name): part["master"] for name, part in components.items() if name not in physical}
        listed = {name: master for name, master in netlist_instances.items() if not is_physical(master, views)}
        missing = sorted(set(placed) - set(listed))
        extra = sorted(set(listed) - set(placed))
        differ = sorted(name for name in set(placed) & set(listed) if placed[name] != listed[name])
        if missing or extra or differ:
            examples = ", ".join((missing + extra + differ)[:3])
            report.add("FAIL", "netlist", f"the netlist and the DEF differ: {len(missing)} instances only in the DEF, "
                       f"{len(extra)} only in the netlist, {len(differ)} with another master (such as {examples})")
        else:
            report.add("PASS", "netlist", f"the netlist's {len(listed)} instances and masters are those of the DEF")

    # The figures judged count the spare cells. Each is given without them too.
    report.note(f"cells: {len(cells)} logic cells of {cell_area:.1f} um2 with spares, {len(cells) - len(spares)} of {base_area:.1f} um2 "
                f"without ({len(spares)} spares of {spare_area:.1f} um2), fill, decap, taps and macros left out")
    if not cells or cell_area <= 0:
        report.add("FAIL", "slvt", "no standard cell in the DEF")
        report.add("FAIL", "hold", "no standard cell in the DEF")
    else:
        # threshold mix, by count of logic cells
        flavours = {}
        unread = []
        for name, part in cells.items():
            kind = flavour(part["master"])
            if not kind:
                unread.append(part["master"])
                continue
            count, kind_area = flavours.get(kind, (0, 0.0))
            flavours[kind] = (count + 1, kind_area + area(part["box"]))
        if unread:
            report.add("FAIL", "slvt", f"{len(unread)} cells have no threshold suffix, such as {sorted(set(unread))[0]}")
        else:
            slvt_count, slvt_area = flavours.get("SL", (0, 0.0))
            share = 100.0 * slvt_count / len(cells)
            mix = ", ".join(f"{kind} {100.0 * count / len(cells):.1f}%" for kind, (count, _) in sorted(flavours.items()))
            report.judge(share <= SLVT_MAX, "slvt",
                         f"{share:.1f}% of {len(cells)} cells by count ({slvt_count} SLVT; {100.0 * slvt_area / cell_area:.1f}% "
                         f"of {cell_area:.1f} um2 by area; {mix}), bar {SLVT_MAX:.0f}% at most by count")

        # hold buffers, by area over the logic cells
        hold = [part for name, part in cells.items() if HOLD_NAME.search(bare(name)) and name not in spares]
        hold_area = sum(area(part["box"]) for part in hold)
        not_buffers = sum(not REPEATER.match(part["master"]) for part in hold)
        ports = [part for name, part in cells.items() if PORT_BUFFER_NAME.search(bare(name))]
        share = 100.0 * hold_area / cell_area
        report.judge(share < HOLD_MAX, "hold",
                     f"{share:.2f}% of cell area ({len(hold)} cells named hold<N>, {not_buffers} of them not buffers, "
                     f"{hold_area:.1f} of {cell_area:.1f} um2 of logic cells, fill, decap, taps and macros left out; "
                     f"port buffers not counted, {len(ports)} cells of {sum(area(part['box']) for part in ports):.1f} um2), "
                     f"bar under {HOLD_MAX:.0f}%")
        if base_area > 0:
            report.note(f"hold without spares: {100.0 * hold_area / base_area:.2f}% of cell area ({hold_area:.1f} of {base_area:.1f} um2 "
                        f"of logic cells; spare buffers are not hold buffers)")

    # flops behind a clock gate
    flops = [name for name, part in cells.items() if FLOP.match(part["master"])]
    gates = [name for name, part in cells.items() if CLOCK_GATE.match(part["master"])]
    trace = ClockTrace(layout, views)
    sources = {name: trace.of_instance(name) for name in flops}
    unknown = [(name, detail) for name, (kind, detail) in sources.items() if kind == "unknown"]
    if not flops:
        report.add("FAIL", "gating", "no flop in the DEF")
    elif unknown:
        report.add("FAIL", "gating", f"the clock of {len(unknown)} of {len(flops)} flops can't be traced, "
                   f"such as {bare(unknown[0][0])}: {unknown[0][1]}")
    else:
        # a gate that clocks other gates too is a divider, not a load enable
        gated = [detail for kind, detail in sources.values() if kind == "gated"]
        gate_sources = {gate: trace.of_instance(gate) for gate in gates}
        dividers = {detail for kind, detail in gate_sources.values() if kind == "gated"}
        divided = sum(gate in dividers for gate in gated)
        nested = sum(gate not in dividers and gate_sources[gate][0] == "gated" for gate in gated)
        roots = {}
        for kind, detail in sources.values():
            if kind == "root":
                roots[detail] = roots.get(detail, 0) + 1
        ungated = ", ".join(f"{count} from {root}" for root, count in sorted(roots.items(), key=lambda item: -item[1])[:3])
        report.add("PASS", "gating",
                   f"{100.0 * len(gated) / len(flops):.1f}% of {len(flops)} flops behind one of {len(gates)} clock gates "
                   f"({len(gated) - divided} behind a load-enable gate, {nested} of them on a divided clock; {divided} behind "
                   f"a divider's gate alone; not gated: {ungated or 'none'}), reported only, no bar")
        spare_flops = [name for name in flops if name in spares]
        gated_spares = sum(sources[name][0] == "gated" for name in spare_flops)
        base_flops = len(flops) - len(spare_flops)
        if base_flops:
            report.note(f"gating without spares: {100.0 * (len(gated) - gated_spares) / base_flops:.1f}% of {base_flops} flops behind "
                        f"a clock gate ({len(spare_flops)} spare flops left out, {gated_spares} of them behind a gate)")

        # ungated flops by register, for the specification's list of ungated groups
        registers = {}
        for name, (kind, detail) in sources.items():
            if kind == "root" or (kind == "gated" and detail in dividers):
                register = re.sub(r"(\\?\[\d+\\?\])*(\$_\w+)?$", "", bare(name))
                source = "divider gate" if kind == "gated" else detail
                registers[register, source] = registers.get((register, source), 0) + 1
        for (register, source), count in sorted(registers.items(), key=lambda item: (-item[1], item[0])):
            print(f"      {options_level(report)} ungated {count:5d} {register} ({source})")


def used_areas(layout, views):
    groups = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for part in layout.components.values():
        if part["class"] == "BLOCK":
            groups["macros"] += area(part["box"])
        elif is_tap(part["master"], views):
            groups["taps"] += area(part["box"])
        elif not is_fill(part["master"], views):
            groups["cells"] += area(part["box"])
    return groups


def utilization(report, layout, views):
    core = area(layout.core)
    if core <= 0:
        report.add("FAIL", "utilization", "the core has no area")
        return
    parts = list(used_areas(layout, views).values())
    share = 100.0 * sum(parts) / core
    width, height = layout.core[2] - layout.core[0], layout.core[3] - layout.core[1]
    report.judge(share <= UTILIZATION_MAX, "utilization",
                 f"{share:.2f}% of the {width:.3f} x {height:.3f} um core ({core:.1f} um2; cells {parts[0]:.1f}, "
                 f"taps {parts[1]:.1f}, macros {parts[2]:.1f} um2, fill and decap left out), bar {UTILIZATION_MAX:.1f}% at most")
    spare_area = sum(area(part["box"]) for name, part in layout.components.items() if is_spare(name))
    report.note(f"utilization without spares: {100.0 * (sum(parts) - spare_area) / core:.2f}% of the core ({spare_area:.1f} um2 of spares left out)")


def check(options):
    report = Report(options.level)
    figures = ["slvt", "hold", "gating"] + (["utilization"] if options.level == "rce_slice" else [])
    try:
        lefs = expand(options.lef)
        views = read_cell_views(lefs)
        text = Path(options.def_file).read_text()
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        if not design or design[1] != options.level:
            raise ValueError(f"the DEF is of design {design[1] if design else 'unknown'}, not {options.level}")
        declared = {}
        for section in ("COMPONENTS", "NETS"):
            count = re.search(rf"^{section}\s+(\d+)\s*;", text, re.M)
            if not count or not re.search(rf"^END\s+{section}\b", text, re.M):
                raise ValueError(f"the DEF has no complete {section} section")
            declared[section] = int(count[1])
        del text

        # the floorplan check's reader, so that both scripts see the same core and cells
        layout = Layout(options.def_file, lefs)
        for section, found in (("COMPONENTS", layout.components), ("NETS", layout.nets)):
            if declared[section] != len(found):
                raise ValueError(f"{len(found)} of the {declared[section]} entries of {section} were read")
    except (OSError, ValueError, SystemExit, TypeError, IndexError) as error:
        report.add("FAIL", "def", f"{options.def_file} not read: {error}")
        for key in figures:
            report.add("FAIL", key, "not measured, the DEF was not read")
        return report.summary()

    try:
        instances = read_netlist(options.netlist, options.level)
    except (OSError, ValueError) as error:
        report.add("FAIL", "netlist", f"{options.netlist} not read: {error}")
        instances = None
    measure(report, layout, views, instances)
    if options.level == "rce_slice":
        utilization(report, layout, views)
    return report.summary()


def expand(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise ValueError(f"no LEF matches {pattern}")
        paths += found
    return paths


# bad inputs for the selftest
def section_span(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M).end()
    return start, re.search(rf"^END\s+{name}\b", text[start:], re.M).start() + start


# rows rewritten so that the core's width gives the utilization asked for
def resize_core(text, layout, views, target):
    used = sum(used_areas(layout, views).values())
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+\s*;", text, re.M)
    site, step = rows[0][0], int(rows[0][4])
    x0, y0, x1, y1 = (round(value * layout.scale) for value in layout.core)
    width = used / (target / 100.0) / ((y1 - y0) / layout.scale) * layout.scale
    count = round(width / step)
    origins = sorted({(int(y), orient) for _, _, y, orient, _ in rows})
    lines = [f"ROW ROW_{index} {site} {x0} {y} {orient} DO {count} BY 1 STEP {step} 0 ;" for index, (y, orient) in enumerate(origins)]
    text = re.sub(r"^ROW\s[^\n]*\n", "", text, flags=re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;[^\n]*\n", text, re.M)
    right = max(int(die[3]), x0 + count * step + (int(die[3]) - x1))
    head = f"DIEAREA ( {die[1]} {die[2]} ) ( {right} {die[4]} ) ;\n" + "\n".join(lines) + "\n"
    return text[:die.start()] + head + text[die.end():]


def rename_tokens(text, mapping, start=0, end=None):
    end = len(text) if end is None else end
    body = re.sub(r"[^\s()]+", lambda token: mapping.get(token[0], token[0]), text[start:end])
    return text[:start] + body + text[end:]


# a copy of the slice with its SLVT share, hold-buffer share and utilization set to the values given
class Variants:
    def __init__(self, options):
        lefs = expand(options.lef)
        self.views = read_cell_views(lefs)
        self.layout = Layout(options.def_file, lefs)
        self.text = Path(options.def_file).read_text()
        self.netlist = Path(options.netlist).read_text()
        self.cells = sorted((name, part) for name, part in self.layout.components.items()
                            if part["class"] != "BLOCK" and not is_physical(part["master"], self.views))
        self.cell_area = sum(area(part["box"]) for _, part in self.cells)

    def swap_to_slvt(self, def_text, netlist, share):
        wanted = math.ceil(len(self.cells) * share / 100.0) - sum(flavour(part["master"]) == "SL" for _, part in self.cells)
        if wanted < 0:
            raise ValueError(f"the slice has more than {share}% SLVT cells already")
        chosen = {name for name, part in self.cells if flavour(part["master"]) in ("R", "L") and not is_spare(name)}
        chosen = set(sorted(chosen)[:wanted])
        chosen_bare = {bare(name) for name in chosen}
        start, end = section_span(def_text, "COMPONENTS")
        components = re.sub(r"^(\s*-\s+)(\S+)(\s+)(\S+)",
                            lambda found: found[1] + found[2] + found[3] + FLAVOUR.sub("_ASAP7_75t_SL", found[4])
                            if found[2] in chosen else found[0], def_text[start:end], flags=re.M)
        netlist = re.sub(r"^(\s*)(\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(?=\s*\()",
                         lambda found: found[1] + FLAVOUR.sub("_ASAP7_75t_SL", found[2]) + found[3] + found[4]
                         if found[4].lstrip("\\") in chosen_bare else found[0], netlist, flags=re.M)
        return def_text[:start] + components + def_text[end:], netlist

    # plain buffers renamed hold<N>, in the DEF and the netlist alike
    def rename_to_hold(self, def_text, netlist, share):
        hold_area = sum(area(part["box"]) for name, part in self.cells if HOLD_NAME.search(bare(name)))
        if hold_area >= self.cell_area * share / 100.0:
            raise ValueError(f"the slice has more than {share}% hold buffers already")
        numbers = [int(found[1]) for name, _ in self.cells for found in [re.search(r"hold(\d+)$", name)] if found]
        next_number = max(numbers, default=0) + 1
        mapping = {}
        for name, part in self.cells:
            if hold_area >= self.cell_area * share / 100.0:
                break
            if part["master"].startswith("BUF") and re.fullmatch(r"[A-Za-z_]\w*", name) and not HOLD_NAME.search(name) \
                    and not is_spare(name):
                mapping[name] = f"hold{next_number}"
                next_number += 1
                hold_area += area(part["box"])
        def_text = rename_tokens(def_text, mapping, *section_span(def_text, "COMPONENTS"))
        def_text = rename_tokens(def_text, mapping, *section_span(def_text, "NETS"))
        return def_text, rename_tokens(netlist, mapping)

    def make(self, slvt, hold, utilization):
        def_text = resize_core(self.text, self.layout, self.views, utilization)
        def_text, netlist = self.swap_to_slvt(def_text, self.netlist, slvt)
        return self.rename_to_hold(def_text, netlist, hold)


# Every case sits 0.1 point from a bar, on the passing side for the good case and on the failing side for
# the one figure that each bad case changes, so that the bars themselves are tested.
def make_bad_inputs(options, folder):
    variants = Variants(options)
    under = {"slvt": SLVT_MAX - 0.1, "hold": HOLD_MAX - 0.1, "utilization": UTILIZATION_MAX - 0.1}
    over = {"slvt": SLVT_MAX + 0.1, "hold": HOLD_MAX + 0.1, "utilization": UTILIZATION_MAX + 0.1}
    cases = {}

    def write(case, def_text, netlist_text, expect=None, code=1):
        def_path, netlist_path = folder / f"{case}.def", folder / f"{case}.v"
        if def_text is None:
            def_path = folder / "good.def"
        else:
            def_path.write_text(def_text)
        if netlist_text is None:
            netlist_path = folder / "good.v"
        else:
            netlist_path.write_text(netlist_text)
        verdicts = {"netlist": "PASS", "slvt": "PASS", "hold": "PASS", "gating": "PASS", "utilization": "PASS"}
        verdicts.update(expect or {})
        cases[case] = {"def": def_path, "netlist": netlist_path, "changed": expect or {}, "expect": verdicts, "code": code}

    good, good_netlist = variants.make(**under)
    write("good", good, good_netlist, code=0)
    for figure in ("slvt", "hold", "utilization"):
        write(figure, *variants.make(**dict(under, **{figure: over[figure]})), expect={figure: "MISS"})

    # gating: one clock gate's output taken off its net, so that its flops have an undriven clock
    gate = next(name for name, part in variants.cells if CLOCK_GATE.match(part["master"]))
    start, end = section_span(good, "NETS")
    cut = re.sub(rf"\(\s*{re.escape(gate)}\s+GCLK\s*\)", "", good[start:end], count=1)
    write("gating", good[:start] + cut + good[end:], None, expect={"gating": "FAIL"})

    # unread inputs: a DEF cut short, and a netlist that lacks one flop
    start, end = section_span(good, "COMPONENTS")
    unread = {"def": "FAIL", "netlist": None, "slvt": "FAIL", "hold": "FAIL", "gating": "FAIL", "utilization": "FAIL"}
    write("truncated", good[: (start + end) // 2], None, expect=unread)
    flop = next(bare(name) for name, part in variants.cells if FLOP.match(part["master"]))
    statement = re.compile(rf"^\s*\w+\s+\\?{re.escape(flop)}\s*\(.*?\);\n", re.M | re.S)
    write("netlist", None, statement.sub("", good_netlist, count=1), expect={"netlist": "FAIL"})
    return cases


def selftest(options):
    folder = Path(options.selftest)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        cases = make_bad_inputs(options, folder)
    except (OSError, ValueError, SystemExit, StopIteration, TypeError, KeyError) as error:
        print(f"FAIL  selftest: the bad inputs were not written: {error}")
        return 1
    print(f"selftest: {len(cases)} cases written to {folder}")

    def run(case):
        setup = cases[case]
        command = [sys.executable, __file__, "--level", "rce_slice", "--def", str(setup["def"]), "--netlist", str(setup["netlist"])]
        for pattern in options.lef:
            command += ["--lef", pattern]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            result = subprocess.CompletedProcess(command, -1, "", "time-out after 300 s")
        (folder / f"{case}.txt").write_text(result.stdout + result.stderr)
        return case, result

    failed = 0
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for case, result in pool.map(run, sorted(cases)):
            setup = cases[case]
            verdicts = {found[2]: found[1] for found in re.finditer(r"^(PASS|MISS|FAIL)\s+\S+\s+(\w+):", result.stdout, re.M)}
            expect = {key: verdict for key, verdict in setup["expect"].items() if verdict}
            wrong = [f"{key} {verdicts.get(key, 'not printed')}" for key in sorted(set(expect) | set(verdicts))
                     if verdicts.get(key) != expect.get(key)]
            if result.returncode != setup["code"]:
                wrong.append(f"exit code {result.returncode}")
            expected = ", ".join(f"{key} {verdict}" for key, verdict in setup["changed"].items() if verdict) or "every figure PASS"
            if wrong:
                failed += 1
                print(f"FAIL  selftest {case}: expected {expected} and exit {setup['code']}, got {', '.join(wrong)}")
            else:
                shown = [line for line in result.stdout.splitlines() if re.match(r"(MISS|FAIL)\s", line)][:1] or result.stdout.splitlines()[-1:]
                print(f"PASS  selftest {case}: {expected}, exit {setup['code']}: {shown[0] if shown else ''}")
    print(f"selftest: {len(cases) - failed} of {len(cases)} cases behave as intended")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["rce_slice", "rce_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs (repeatable, globs allowed)")
    parser.add_argument("--selftest", metavar="FOLDER", help="write bad copies of the slice's inputs here and check each")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    if options.selftest:
        if options.level != "rce_slice":
            parser.error("the selftest works on the slice")
        return selftest(options)
    return check(options)


if __name__ == "__main__":
    sys.exit(main())
