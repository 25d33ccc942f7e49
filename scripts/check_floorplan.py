#!/usr/bin/env python3
"""Hold a placed or routed layout, and the flow's settings, to the floorplan and scan targets.

The checks are those of the plan that sign-off does not make: utilization of the slice core, keep-outs around
macros and in the top's channels, the edge and stretch of every pin group, macro orientation, the number, path
and balance of the scan chains, the routing layers that the flow sets, and the regions, share, mix and chains
of the spare cells. Any miss is printed and the exit code is 1.
"""

import argparse
import glob
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)\w*x\w*_ASAP7|^TAPCELL_ASAP7")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7")
EPSILON = 1e-6

# utilization of the slice core: cells, taps and macros over the core, by stage
SLICE_UTILIZATION = {"placed": (44.0, 53.0), "final": (50.0, 54.0)}
SLICE_MACRO_KEEPOUT = 1.0
TOP_SLICE_KEEPOUT = 0.4
CHANNEL_MAX = 12.0
SIDE_TOLERANCE = 0.5
# top chains: percent of the mean length that any chain may differ by
CHAIN_SPREAD = 1.0
# spine flops that the selftest's layout moves from one chain to the next
UNBALANCE_FLOPS = 60

# spare clusters for metal-only changes: the cell of each kind, and the spares' share of the level's cells
SPARE_KINDS = {"nand2": "NAND2x1", "nor2": "NOR2x1", "ao21": "AO21x1", "oa21": "OA21x2", "inv": "INVx2", "buf": "BUFx2",
               "mux": "AO22x1", "flop": "SDFHx1", "tie": "TIELOx1"}
SPARE_NAME = re.compile(rf"^spare_(\w+?)_({'|'.join(SPARE_KINDS)})_(\d+)$")
SPARE_SHARE = (1.0, 2.0)

LEVELS = {
    "rce_slice": {"chains": 4, "layers": ("M2", "M6"), "settings": ["flow/rce_slice/*.tcl", "flow/common/*.tcl"]},
    "rce_top": {"chains": 16, "layers": ("M2", "M7"), "settings": ["flow/rce_top/*.tcl"]},
}
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]


class Layout:
    def __init__(self, def_path, lef_paths):
        self.masters = {}
        for path in lef_paths:
            self._read_lef(Path(path).read_text())
        text = Path(def_path).read_text()
        self.scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        numbers = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(value / self.scale for value in numbers)
        self.core = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES", required=False))
        self.nets = self._nets(self._section(text, "NETS"))

    def _read_lef(self, text):
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            self.masters[name] = {"size": (float(size[1]), float(size[2])), "class": kind[1] if kind else "CORE"}

    @staticmethod
    def _section(text, name, required=True):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not found:
            if required:
                raise SystemExit(f"the DEF has no {name} section")
            return ""
        return found[1]

    def _rows(self, text):
        boxes = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            width = int(count_x) * int(step_x) if int(count_x) > 1 else int(step_x)
            height = int(count_y) * int(step_y) if int(count_y) > 1 else 270
            boxes.append((int(x), int(y), int(x) + width, int(y) + height))
        if not boxes:
            raise SystemExit("the DEF has no rows")
        return tuple(value / self.scale for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                      max(b[2] for b in boxes), max(b[3] for b in boxes)))

    def _components(self, section):
        found = {}
        for name, master, status, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
            if master not in self.masters:
                raise SystemExit(f"component {name} is a {master}, which no LEF given defines")
            width, height = self.masters[master]["size"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            x0, y0 = int(x) / self.scale, int(y) / self.scale
            found[name] = {"master": master, "orient": orient, "box": (x0, y0, x0 + width, y0 + height),
                           "class": self.masters[master]["class"]}
        unplaced = len(re.findall(r"^\s*-\s", section, re.M)) - len(found)
        if unplaced:
            raise SystemExit(f"{unplaced} components are not placed")
        return found

    def _pins(self, section):
        found = {}
        for entry in section.split(";"):
            head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not head or re.search(r"USE\s+(POWER|GROUND)", entry):
                continue
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not layer or not place:
                raise SystemExit(f"pin {head[1]} has no placed shape")
            found[head[1]] = {"layer": layer[1], "x": int(place[1]) / self.scale, "y": int(place[2]) / self.scale}
        return found

    def _blockages(self, section):
        found = []
        for entry in section.split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                found.append({"soft": "SOFT" in entry, "box": tuple(int(value) / self.scale for value in rect.groups())})
        return found

    @staticmethod
    def _nets(section):
        found = {}
        for entry in section.split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            found[head[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        return found

    def macros(self):
        return {name: part for name, part in self.components.items() if part["class"] == "BLOCK"}

    def cells(self):
        return {name: part for name, part in self.components.items() if part["class"] != "BLOCK"}


class Connectivity:
    """Cells and nets of a DEF alone, enough to trace its scan chains."""

    def __init__(self, def_path):
        text = Path(def_path).read_text()
        self.components = {name: {"master": master} for name, master in
                           re.findall(r"^\s*-\s+(\S+)\s+(\S+)", Layout._section(text, "COMPONENTS"), re.M)}
        self.nets = Layout._nets(Layout._section(text, "NETS"))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second, margin=0.0):
    margin -= EPSILON
    return (first[0] < second[2] + margin and second[0] < first[2] + margin and
            first[1] < second[3] + margin and second[1] < first[3] + margin)


def bits(pins, *buses):
    return sorted(name for name in pins if name.split("[")[0] in buses)


class Findings:
    def __init__(self):
        self.misses = []
        self.passes = []
        self.notes = []

    def check(self, ok, passed, missed):
        if ok and passed:
            self.passes.append(passed)
        elif not ok:
            self.misses.append(missed)
        return ok


def edge_of(layout, pin):
    x0, y0, x1, y1 = layout.die
    distances = {"west": abs(pin["x"] - x0), "east": abs(x1 - pin["x"]), "south": abs(pin["y"] - y0), "north": abs(y1 - pin["y"])}
    return min(distances, key=distances.get)


def hold_group(findings, layout, names, edge, low, high, label):
    if not names:
        findings.check(False, "", f"pins: no port of the group '{label}' is in the layout")
        return
    wrong = []
    for name in names:
        pin = layout.pins[name]
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        if edge_of(layout, pin) != edge or not low - SIDE_TOLERANCE <= along <= high + SIDE_TOLERANCE:
            wrong.append(f"{name} at ({pin['x']:.3f}, {pin['y']:.3f})")
    findings.check(not wrong, f"pins: {len(names)} {label} on the {edge} edge within {low:.2f} to {high:.2f} um",
                   f"pins: {len(wrong)} of the {label} are off the {edge} edge stretch {low:.2f} to {high:.2f} um, such as {', '.join(wrong[:4])}")


def scan_steps(layout, net_of, net, through_blocks, end_net, depth=16, known=None):
    """The next links of a chain from a net: scan inputs of flops and blocks, else buffers that lead to one."""
    known = {} if known is None else known
    if (net, depth) in known:
        return known[net, depth]
    direct, buffers = [], []
    for component, pin in layout.nets[net]:
        if component == "PIN":
            continue
        master = layout.components.get(component, {}).get("master", "")
        bare = pin.replace("\\", "")
        if bare == "SI" and master.startswith("SDF"):
            direct.append(("flop", component, "QN"))
        elif bare == "D" and master.startswith("DLL"):
            direct.append(("latch", component, "Q"))
        elif component in through_blocks and re.fullmatch(r"scan_in\[\d+\]", bare):
            direct.append(("block", component, bare.replace("scan_in", "scan_out")))
        elif bare == "A" and REPEATER.match(master):
            buffers.append(("buffer", component, "Y"))
    if direct or depth == 0:
        known[net, depth] = direct
        return direct
    found = [step for step in buffers if (step[1], "Y") in net_of and (net_of[step[1], "Y"] == end_net or
             scan_steps(layout, net_of, net_of[step[1], "Y"], through_blocks, end_net, depth - 1, known))]
    known[net, depth] = found
    return found


def trace_chains(findings, layout, count, through_blocks, members=None):
    pin_nets = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                pin_nets[pin] = net
    net_of = {(component, pin.replace("\\", "")): net for net, connections in layout.nets.items() for component, pin in connections}
    lengths = {}
    for chain in range(count):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in pin_nets or end not in pin_nets:
            findings.check(False, "", f"chains: port {start} or {end} is missing or unconnected")
            continue
        net, flops, blocks, kinds, seen, fault = pin_nets[start], 0, [], [], set(), None
        while net != pin_nets[end]:
            if net in seen:
                fault = "loops back on itself"
                break
            seen.add(net)
            steps = scan_steps(layout, net_of, net, through_blocks, pin_nets[end])
            if len(steps) != 1:
                fault = f"net {net} feeds {len(steps)} scan steps"
                break
            kind, component, output = steps[0]
            flops += kind == "flop"
            kinds.append(kind)
            if members is not None:
                members.setdefault(chain, []).append((kind, component))
            if kind == "block":
                blocks.append(f"{component}/{output.replace('scan_out', 'chain ')}")
            if (component, output) not in net_of:
                fault = f"{component} pin {output} drives no net"
                break
            net = net_of[component, output]
        if fault:
            findings.check(False, "", f"chains: chain {chain} from {start} {fault}")
            continue
        lengths[chain] = (flops, blocks, kinds)
    return lengths


def hold_balance(findings, lengths, slice_def):
    """Every top chain within CHAIN_SPREAD percent of the mean, counting the flops of the slice chains it passes.

    Lockup latches are not counted, as they add no shift cycle.
    """
    if not findings.check(Path(slice_def).is_file(), "", f"balance: the slice layout {slice_def} is missing, so the chains can't be counted"):
        return
    traced = Findings()
    slice_lengths = {chain: flops for chain, (flops, _, _) in trace_chains(traced, Connectivity(slice_def), LEVELS["rce_slice"]["chains"], set()).items()}
    for line in traced.misses:
        findings.check(False, "", f"balance: in the slice layout {slice_def}, {line}")
    totals = {}
    for chain, (flops, passed, _) in sorted(lengths.items()):
        parts = [int(re.search(r"\[(\d+)\]$", entry)[1]) for entry in passed]
        unknown = [part for part in parts if part not in slice_lengths]
        if not findings.check(not unknown, "", f"balance: chain {chain} passes slice chains {unknown}, which {slice_def} does not trace"):
            return
        totals[chain] = flops + sum(slice_lengths[part] for part in parts)
    if not findings.check(len(totals) == LEVELS["rce_top"]["chains"], "", f"balance: only {len(totals)} top chains were traced"):
        return
    mean = sum(totals.values()) / len(totals)
    bound = CHAIN_SPREAD / 100 * mean
    wrong = [f"chain {chain} {total}" for chain, total in totals.items() if abs(total - mean) > bound]
    low, high = min(totals.values()), max(totals.values())
    findings.check(not wrong, f"balance: {len(totals)} chains of {low} to {high} flops with their slice chains, within {CHAIN_SPREAD}% "
                   f"of the mean {mean:.1f}; a load takes {high} shift cycles",
                   f"balance: {len(wrong)} chains are more than {CHAIN_SPREAD}% ({bound:.1f} flops) off the mean {mean:.1f}: {', '.join(wrong)}")


def unbalance(layout, output, def_path):
    """A copy of the top's DEF with a run of spine flops moved from chain 0 into chain 1, which the balance must fail.

    Three scan inputs change nets: the run's first flop goes ahead of chain 1's second flop, that flop follows
    the run's last one, and chain 0 skips from the run's driver to the flop after it. Wiring is left as it was.
    """
    members = {}
    trace_chains(Findings(), layout, 2, {name for name, part in layout.macros().items() if part["master"] == "rce_slice"}, members)
    if set(members) != {0, 1}:
        raise SystemExit("chains 0 and 1 do not both trace, so no run can be moved between them")
    net_of = {(component, pin.replace("\\", "")): net for net, connections in layout.nets.items() for component, pin in connections}
    kinds = [kind for kind, _ in members[0]]
    head = [component for kind, component in members[0][:kinds.index("latch") if "latch" in kinds else 0] if kind == "flop"]
    other = [component for kind, component in members[1] if kind == "flop"]
    if len(head) < UNBALANCE_FLOPS + 2 or len(other) < 2:
        raise SystemExit(f"chain 0 has {len(head)} flops ahead of its lockup latch, too few to move {UNBALANCE_FLOPS}")
    first, after, target = head[1], head[UNBALANCE_FLOPS + 1], other[1]
    moves = [(first, net_of[first, "SI"], net_of[target, "SI"]), (target, net_of[target, "SI"], net_of[after, "SI"]),
             (after, net_of[after, "SI"], net_of[first, "SI"])]

    text = Path(def_path).read_text()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    entries = section[1].split(";")
    for index, entry in enumerate(entries):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for component, source, destination in moves:
            connection = f"( {component} SI )"
            if name[1] == source:
                entry = re.sub(rf"\(\s*{re.escape(component)}\s+SI\s*\)", "", entry, count=1)
            if name[1] == destination:
                entry = entry.replace(name[0], f"{name[0]} {connection}", 1)
        entries[index] = entry
    Path(output).write_text(text[:section.start(1)] + ";".join(entries) + text[section.end(1):])
    print(f"{output}: {UNBALANCE_FLOPS} flops from {first} on moved out of chain 0, ahead of {target} in chain 1")


def routing_settings(findings, patterns, low, high):
    files = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    found = []
    for path in files:
        text = Path(path).read_text()
        found += [(path, a, b) for a, b in re.findall(r"set_routing_layers[^\n]*-signal\s+\{?\s*(M\d)\s*-\s*(M\d)", text)]
        for key, value in re.findall(r"^\s*(?:export\s+)?(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(M\d)", text, re.M):
            found.append((path, value, None) if key.startswith("MIN") else (path, None, value))
    if not findings.check(bool(found), "", f"layers: no file of {', '.join(patterns)} sets the signal routing layers"):
        return
    wrong = [f"{path} sets {a or '?'}-{b or '?'}" for path, a, b in found if (a and a != low) or (b and b != high)]
    findings.check(not wrong, f"layers: the flow routes signals on {low} to {high}",
                   f"layers: signals must route on {low} to {high}, but {'; '.join(wrong)}")


def check_slice(findings, layout, stage):
    core = layout.core
    macros = layout.macros()
    cells = layout.cells()

    used = sum(area(part["box"]) for part in cells.values() if not part["master"].startswith(("FILLER", "DECAP"))) \
        + sum(area(part["box"]) for part in macros.values())
    utilization = 100.0 * used / area(core)
    low, high = SLICE_UTILIZATION[stage]
    findings.check(low <= utilization <= high, f"utilization: {utilization:.1f}% of the core, within {low} to {high}% at {stage}",
                   f"utilization: {utilization:.1f}% of the core is outside {low} to {high}% at {stage}")

    crowded = [name for name, part in cells.items() for macro in macros.values() if overlap(part["box"], macro["box"], SLICE_MACRO_KEEPOUT)]
    findings.check(not crowded, f"keep-outs: no cell within {SLICE_MACRO_KEEPOUT} um of a macro",
                   f"keep-outs: {len(crowded)} cells lie within {SLICE_MACRO_KEEPOUT} um of a macro, such as {', '.join(crowded[:4])}")

    peers = sorted((part["box"][0], name, part) for name, part in macros.items() if part["master"] == "fakeregfile_128x64")
    others = [(name, part) for name, part in macros.items() if part["master"] in ("fakeregfile_32x46", "fakeregfile_64x64")]
    expected = ["FN", "N"] * 4
    findings.check(len(peers) == 8 and [part["orient"] for _, _, part in peers] == expected,
                   "macros: eight peer banks west to east in facing pairs (MY, R0)",
                   f"macros: peer banks must be eight, west to east MY, R0 in pairs; found {[ORIENTATIONS.get(part['orient']) for _, _, part in peers]}")
    off_row = [name for _, name, part in peers if abs(part["box"][1] - core[1]) > SIDE_TOLERANCE]
    findings.check(not off_row, "macros: the peer banks stand on the core's south edge",
                   f"macros: peer banks off the core's south edge: {', '.join(off_row)}")
    wrong = [f"{name} {ORIENTATIONS.get(part['orient'])} at x {part['box'][2]:.2f}" for name, part in others
             if part["orient"] != "N" or abs(part["box"][2] - core[2]) > SIDE_TOLERANCE]
    findings.check(len(others) == 2 and not wrong, "macros: descriptor and free list at the east edge, R0, pins facing west",
                   f"macros: descriptor and free list must be two, R0 on the core's east edge; {', '.join(wrong) or 'found ' + str(len(others))}")

    x0, _, x1, y1 = layout.die
    centre = (x0 + x1) / 2
    pins = layout.pins
    hold_group(findings, layout, bits(pins, "hdr_valid", "hdr_op", "hdr_data", "cmd_valid", "cmd_data"), "north", x0, centre, "header and command inputs")
    hold_group(findings, layout, bits(pins, "res_valid", "res_data", "cmd_credit", "ret_drop"), "north", centre, x1, "result and credit outputs")
    hold_group(findings, layout, bits(pins, "clk"), "north", centre - 0.5, centre + 0.5, "clock")
    hold_group(findings, layout, bits(pins, "rst_n", "ready", "scan_en", "scan_in", "scan_out"), "north", centre - 10.0, centre + 10.0,
               "reset, ready and scan pins")


def check_top(findings, layout):
    macros = {name: part for name, part in layout.macros().items() if part["master"] == "rce_slice"}
    if not findings.check(len(macros) == 8, "", f"macros: eight rce_slice instances expected, {len(macros)} found"):
        return
    placed = {}
    for name, part in macros.items():
        index = re.search(r"g_slice\\?\[(\d+)\\?\]", name)
        if not findings.check(bool(index), "", f"macros: slice {name} has no index in its name"):
            return
        placed[int(index[1])] = part
    south_y = min(part["box"][1] for part in placed.values())
    north_y = max(part["box"][3] for part in placed.values())
    wrong = []
    for index, part in sorted(placed.items()):
        row_ok = abs(part["box"][1] - south_y) < SIDE_TOLERANCE if index < 4 else abs(part["box"][3] - north_y) < SIDE_TOLERANCE
        if part["orient"] != ("N" if index < 4 else "FS") or not row_ok:
            wrong.append(f"slice {index} {ORIENTATIONS.get(part['orient'])}")
    columns = [sorted(placed, key=lambda index: placed[index]["box"][0]).index(index) // 2 for index in range(8)]
    findings.check(not wrong and all(columns[index] == index % 4 for index in range(8)),
                   "macros: slices 0 to 3 R0 in the south row, 4 to 7 MX in the north row, slice s in column s % 4",
                   f"macros: slice rows, orientations or columns are wrong: {', '.join(wrong) or columns}")

    south = sorted(placed[index]["box"] for index in range(4))
    north = sorted(placed[index]["box"] for index in range(4, 8))
    gaps = [round(right[0] - left[2], 3) for row in (south, north) for left, right in zip(row, row[1:])]
    channels = [(left[2], right[0]) for left, right in zip(south, south[1:])]
    findings.check(all(0 < gap <= CHANNEL_MAX for gap in gaps), f"channels: {min(gaps)} to {max(gaps)} um wide",
                   f"channels: widths {gaps} um, the limit being {CHANNEL_MAX}")

    spine = (layout.die[0], max(box[3] for box in south), layout.die[2], min(box[1] for box in north))
    rows = [(south[0][1], south[0][3]), (north[0][1], north[0][3])]
    uncovered = [f"{left:.2f}-{right:.2f}" for left, right in channels for bottom, top in rows
                 if not any(blockage["box"][0] <= left + 0.01 and blockage["box"][2] >= right - 0.01
                            and blockage["box"][1] <= bottom + 0.01 and blockage["box"][3] >= top - 0.01 for blockage in layout.blockages)]
    findings.check(not uncovered, "keep-outs: a placement blockage covers every channel",
                   f"keep-outs: channels with no placement blockage over them: {', '.join(uncovered)}")
    channel_boxes = [(left, bottom, right, top) for left, right in channels for bottom, top in rows]
    logic = [name for name, part in layout.cells().items()
             if not REPEATER.match(part["master"]) and not PHYSICAL.match(part["master"])
             and any(overlap(part["box"], box) for box in channel_boxes)]
    findings.check(not logic, "keep-outs: the channels hold repeaters, fill and taps alone",
                   f"keep-outs: {len(logic)} logic cells stand in the channels, such as {', '.join(logic[:4])}")
    under = [name for name, part in layout.cells().items() for box in (part["box"] for part in placed.values())
             if overlap(part["box"], box, TOP_SLICE_KEEPOUT)]
    findings.check(not under, f"keep-outs: no cell within {TOP_SLICE_KEEPOUT} um of a slice",
                   f"keep-outs: {len(under)} cells lie within {TOP_SLICE_KEEPOUT} um of a slice, such as {', '.join(under[:4])}")

    pins = layout.pins
    centre = (layout.die[0] + layout.die[2]) / 2
    middle = [(left, right) for left, right in channels if left < centre < right]
    hold_group(findings, layout, bits(pins, "hdr_valid", "hdr_data", "hdr_credit", "hdr_online", "cmd_valid", "cmd_data", "cmd_ready"),
               "west", spine[1], spine[3], "header and command pins")
    hold_group(findings, layout, bits(pins, "res_valid", "res_data"), "east", spine[1], spine[3], "result pins")
    hold_group(findings, layout, bits(pins, "clk"), "south", centre - 1.0, centre + 1.0, "clock")
    if findings.check(bool(middle), "", "pins: no channel lies at the centre of the die"):
        hold_group(findings, layout, bits(pins, "rst_n", "axi_rst_n", "scan_en", "scan_in", "scan_out"), "south", *middle[0],
                   "reset and scan pins")
    axi = [name for name in pins if name.startswith("axi_") and name != "axi_rst_n"]
    hold_group(findings, layout, sorted(axi), "south", placed[0]["box"][0], placed[0]["box"][2], "AXI pins")
    return placed


def is_spare(name):
    return name.replace("\\", "").startswith("spare_")


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def inside(box, outer):
    return (box[0] >= outer[0] - EPSILON and box[1] >= outer[1] - EPSILON and
            box[2] <= outer[2] + EPSILON and box[3] <= outer[3] + EPSILON)


class SpareMap:
    """The area a level's spares must stand in, the regions it is cut into, and the places they must keep out of.

    The slice's spares stand over the logic above the peer banks, and its regions are the core's quadrants. The
    top's stand in the spine band, cut into the four column spans at the channels' centres, with the west and east
    ends as regions that may stay empty.
    """

    def __init__(self, layout, level):
        self.regions = []
        self.forbidden = []
        if level == "rce_slice":
            x0, y0, x1, y1 = layout.core
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            self.regions = [("SW", (x0, y0, middle_x, middle_y), True, "the SW quadrant"),
                            ("SE", (middle_x, y0, x1, middle_y), True, "the SE quadrant"),
                            ("NW", (x0, middle_y, middle_x, y1), True, "the NW quadrant"),
                            ("NE", (middle_x, middle_y, x1, y1), True, "the NE quadrant")]
            peers = [part["box"] for part in layout.macros().values() if part["master"] == "fakeregfile_128x64"]
            if not peers:
                raise ValueError("the slice holds no peer bank")
            floor = max(box[3] for box in peers)
            self.allowed = (x0, floor, x1, y1)
            self.allowed_label = f"the logic above the peer banks ({floor:.2f} to {y1:.2f} um)"
            self.forbidden = [("on the peer bank row", (x0, y0, x1, floor))]
            self.peers = sorted(peers)
            return

        slices = sorted((part["box"] for part in layout.macros().values() if part["master"] == "rce_slice"), key=lambda box: box[1])
        if len(slices) != 8:
            raise ValueError(f"the top holds {len(slices)} slices, not eight")
        south, north = sorted(slices[:4]), sorted(slices[4:])
        x0, _, x1, _ = layout.die
        band = (x0, max(box[3] for box in south), x1, min(box[1] for box in north))
        if band[3] <= band[1]:
            raise ValueError("the slice rows leave no spine band between them")
        cuts = [south[0][0]] + [(left[2] + right[0]) / 2 for left, right in zip(south, south[1:])] + [south[-1][2]]
        self.regions = [("west end", (x0, band[1], cuts[0], band[3]), False, "the west end of the spine band")]
        self.regions += [(f"column {index}", (cuts[index], band[1], cuts[index + 1], band[3]), True,
                          f"column {index} of the spine band") for index in range(4)]
        self.regions.append(("east end", (cuts[-1], band[1], x1, band[3]), False, "the east end of the spine band"))
        self.allowed = band
        self.allowed_label = f"the spine band ({band[1]:.2f} to {band[3]:.2f} um)"
        self.forbidden = [("in a channel", (left[2], left[1], right[0], left[3])) for row in (south, north)
                          for left, right in zip(row, row[1:])]
        self.forbidden += [("over a slice", box) for box in south + north]

    def names(self):
        return [name for name, _, _, _ in self.regions]

    def region_of(self, point):
        for name, box, _, _ in self.regions:
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                return name
        return None

    def place(self, box):
        """The region of a spare, or else why it is out of place."""
        if inside(box, self.allowed):
            region = self.region_of(centre(box))
            if region:
                return region, None
        for label, zone in self.forbidden:
            if overlap(box, zone):
                return None, label
        return None, f"outside {self.allowed_label}"


def check_spares(findings, layout, level, required, members, traced, used=()):
    spares = {name: part for name, part in layout.cells().items() if is_spare(name)}
    unknown = sorted(set(used) - set(spares))
    if unknown:
        findings.check(False, "", f"spare-use: {len(unknown)} cells listed as used spares are no spares here, such as {', '.join(unknown[:4])}")
    if not spares:
        findings.check(not required, "spares: none in this layout, and none are required",
                       "spares: none in this layout, though --spares requires them")
        return
    try:
        spare_map = SpareMap(layout, level)
    except ValueError as error:
        findings.check(False, "", f"spares: the spare regions can't be drawn, as {error}")
        return

    # regions, and spares out of place; a spare that an ECO has used is placed but no longer counts
    counts = {name: 0 for name, _, _, _ in spare_map.regions}
    misplaced = {}
    taken = []
    for name, part in sorted(spares.items()):
        region, fault = spare_map.place(part["box"])
        if region and name in used:
            taken.append(f"{name} ({part['master'].split('_ASAP7')[0]}, {region})")
        elif region:
            counts[region] += 1
        else:
            misplaced.setdefault(fault, []).append(f"{name} at ({part['box'][0]:.2f}, {part['box'][1]:.2f})")
    spread = ", ".join(f"{name} {counts[name]}" for name, _, needed, _ in spare_map.regions if needed or counts[name])
    empty = [label for name, _, needed, label in spare_map.regions if needed and not counts[name]]
    for label in empty:
        findings.check(False, "", f"spares: {label} holds no spare ({spread})")
    clusters = {}
    for name in spares:
        found = SPARE_NAME.match(name)
        clusters.setdefault(found[1] if found else None, {}).setdefault(found[2] if found else None, []).append(name)
    named = {cluster: kinds for cluster, kinds in clusters.items() if cluster is not None}
    if not empty:
        unused = f"{len(spares) - len(taken)} unused of " if used else ""
        findings.check(True, f"spares: {unused}{len(spares)} cells in {len(named)} clusters, by region {spread}", "")
    if used:
        findings.notes.append(f"used spares ({len(taken)}): {', '.join(taken)}")
    for fault, names in misplaced.items():
        findings.check(False, "", f"spare-place: {len(names)} of {len(spares)} spares {fault}, such as {', '.join(names[:4])}")
    if not misplaced:
        findings.check(True, f"spare-place: every spare lies in {spare_map.allowed_label}", "")

    cells = [part for part in layout.cells().values() if not PHYSICAL.match(part["master"])]
    share = 100.0 * len(spares) / len(cells)
    low, high = SPARE_SHARE
    figure = f"spare-share: {len(spares)} spares are {share:.2f}% of {len(cells)} cells (taps, fill and decap left out)"
    findings.check(low <= share <= high, f"{figure}, within {low:.0f} to {high:.0f}%", f"{figure}, outside {low:.0f} to {high:.0f}%")

    # every cluster holds the whole mix
    faults = []
    if None in clusters:
        unnamed = sorted(clusters[None][None])
        faults.append(f"{len(unnamed)} spare cells are not named spare_<cluster>_<kind>_<n>, such as {', '.join(unnamed[:4])}")
    wrong = [f"{name} is a {spares[name]['master']}" for kinds in named.values() for kind, names in kinds.items()
             for name in names if spares[name]["master"].split("_ASAP7")[0] != SPARE_KINDS[kind]]
    if wrong:
        faults.append(f"{len(wrong)} spares are not of their kind's cell, such as {', '.join(wrong[:4])}")
    lacking = [f"{cluster} lacks {', '.join(kind for kind in SPARE_KINDS if kind not in kinds)}"
               for cluster, kinds in sorted(named.items()) if set(kinds) != set(SPARE_KINDS)]
    if lacking:
        faults.append(f"{len(lacking)} of {len(named)} clusters without the whole mix: {'; '.join(lacking)}")
    for fault in faults:
        findings.check(False, "", f"spare-mix: {fault}")
    if not faults:
        findings.check(True, f"spare-mix: each of the {len(named)} clusters holds every kind ({', '.join(SPARE_KINDS)})", "")
    for cluster, kinds in sorted(named.items()):
        points = [centre(spares[name]["box"]) for names in kinds.values() for name in names]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        mix = ", ".join(f"{kind} {len(kinds[kind])}" for kind in SPARE_KINDS if kind in kinds)
        findings.notes.append(f"spare cluster {cluster} in {spare_map.region_of(middle) or 'no region'}: {mix}")

    # spare flops on the scan chains
    flops = sorted(name for name, part in spares.items() if part["master"].startswith("SDF"))
    chain_of = {component: chain for chain, steps in members.items() for kind, component in steps if kind == "flop"}
    if not traced:
        findings.check(False, "", f"spare-chains: not every chain traced, so the {len(flops)} spare flops can't be found on them")
        return
    off = [name for name in flops if name not in chain_of]
    used = sorted({chain_of[name] for name in flops if name in chain_of})
    findings.check(not off, f"spare-chains: {len(flops)} spare flops on {len(used)} of the {len(members)} chains, counted in their lengths",
                   f"spare-chains: {len(off)} of {len(flops)} spare flops on no chain, such as {', '.join(off[:4])}")


def write_spare_list(layout, level, path):
    spares = {name: part for name, part in layout.cells().items() if is_spare(name)}
    if not spares:
        Path(path).unlink(missing_ok=True)
        print(f"{level}: the layout holds no spare, so no spare list is written")
        return
    try:
        spare_map = SpareMap(layout, level)
    except ValueError as error:
        raise SystemExit(f"the spare regions can't be drawn, as {error}")
    lines = ["\t".join(("name", "cell", "x_um", "y_um", "orientation", "region"))]
    for name, part in sorted(spares.items()):
        region, fault = spare_map.place(part["box"])
        lines.append("\t".join((name.replace("\\", ""), part["master"], f"{part['box'][0]:.3f}", f"{part['box'][1]:.3f}",
                                ORIENTATIONS[part["orient"]], region or fault)))
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"{path}: {len(spares)} spares of {level}")


def spoil_spares(layout, level, def_path, output, region):
    """A copy of a layout whose spares the spare checks must fail.

    Every spare of one region is removed, and one spare inverter is moved out of place: into the first channel at
    the top, between two peer banks in the slice. One more cluster loses its multiplexer and one of its flops leaves
    its chain. A flop is taken off its chain by joining its scan input's net to the loads of its output, so that the
    chain still traces. Wiring is left as it was.
    """
    spare_map = SpareMap(layout, level)
    spares = {name: SPARE_NAME.match(name) for name in layout.cells() if is_spare(name)}
    if not all(spares.values()):
        raise SystemExit("some spares are not named spare_<cluster>_<kind>_<n>")
    if region not in spare_map.names():
        raise SystemExit(f"{level} has no region {region}; its regions are {', '.join(spare_map.names())}")
    removed = {name for name in spares if spare_map.place(layout.components[name]["box"])[0] == region}
    if not removed:
        raise SystemExit(f"no spare lies in {region}")
    region_count = len(removed)
    kept = sorted({found[1] for found in spares.values()} - {spares[name][1] for name in removed})
    if len(kept) < 2:
        raise SystemExit(f"fewer than two clusters lie outside {region}")
    moved = min(name for name, found in spares.items() if found[1] == kept[0] and found[2] == "inv")
    removed |= {name for name, found in spares.items() if found[1] == kept[-1] and found[2] == "mux"}
    unchained = min(name for name, found in spares.items() if found[1] == kept[-1] and found[2] == "flop")

    width, height = layout.masters[layout.components[moved]["master"]]["size"]
    if level == "rce_top":
        zone = next(box for label, box in spare_map.forbidden if label == "in a channel")
    else:
        gaps = [(right[0] - left[2], (left[2], left[1], right[0], left[3])) for left, right in zip(spare_map.peers, spare_map.peers[1:])]
        zone = max(gaps)[1]
    x, y = centre(zone)
    target = (round((x - width / 2) * layout.scale), round((y - height / 2) * layout.scale))

    text = Path(def_path).read_text()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    entries = section[1].split(";")
    nets = {}
    for index, entry in enumerate(entries):
        found = re.match(r"(\s*-\s+\S+)([^+]*)(.*)$", entry, re.S)
        if found:
            nets[index] = [found[1], re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found[2]), found[3]]
    net_of = {(component, pin): index for index, (_, connections, _) in nets.items() for component, pin in connections}

    # flops that go or leave their chain: the scan input's net takes over the output's loads
    changed = set()
    for flop in sorted(name for name in removed if spares[name][2] == "flop") + [unchained]:
        scan_net, out_net = net_of[flop, "SI"], net_of[flop, "QN"]
        loads = [connection for connection in nets[out_net][1] if connection != (flop, "QN")]
        nets[scan_net][1] = [connection for connection in nets[scan_net][1] if connection != (flop, "SI")] + loads
        nets[out_net][1] = [(flop, "QN")]
        for connection in loads:
            net_of[connection] = scan_net
        changed |= {scan_net, out_net}
    for index in {index for (component, _), index in net_of.items() if component in removed}:
        nets[index][1] = [connection for connection in nets[index][1] if connection[0] not in removed]
        changed.add(index)
    for index in changed:
        head, connections, tail = nets[index]
        entries[index] = f"{head} {' '.join(f'( {component} {pin} )' for component, pin in connections)} {tail}"
    text = text[:section.start(1)] + ";".join(entries) + text[section.end(1):]

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    kept_entries = []
    for entry in section[2].split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name and name[1] in removed:
            continue
        if name and name[1] == moved:
            entry = re.sub(r"\+\s+(PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\S+", f"+ PLACED ( {target[0]} {target[1]} ) N", entry)
        kept_entries.append(entry)
    head = f"COMPONENTS {int(section[1]) - len(removed)} ;"
    text = text[:section.start()] + head + ";".join(kept_entries) + text[section.end(2):]
    Path(output).write_text(text)
    print(f"{output}: {region_count} spares of {region} removed, {moved} moved to ({target[0] / layout.scale:.2f}, "
          f"{target[1] / layout.scale:.2f}), cluster {kept[-1]} without its multiplexer and {unchained} off its chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--stage", choices=sorted(SLICE_UTILIZATION), default="placed")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs (repeatable, globs allowed)")
    parser.add_argument("--settings", action="append", help="flow files that set the routing layers (globs); default by level")
    parser.add_argument("--slice-def", help="slice layout whose chains the top's chains pass; by default the DEF of the same name "
                        "in rce_slice/ beside the top's folder")
    parser.add_argument("--unbalance", metavar="DEF", help="write a copy of the top's layout with unequal chains for the selftest, and stop")
    parser.add_argument("--spares", action="store_true", help="require spare cells")
    parser.add_argument("--used-spares", metavar="FILE", help="names of spares that an ECO has used, one a line; each region "
                        "must keep an unused one")
    parser.add_argument("--spare-list", metavar="TSV", help="write the place and region of every spare, and stop")
    parser.add_argument("--spoil-spares", nargs=2, metavar=("DEF", "REGION"),
                        help="write a copy of the layout with the spares of REGION removed and others out of place or "
                        "incomplete for the selftest, and stop")
    options = parser.parse_args()

    level = LEVELS[options.level]
    lefs = sorted({path for pattern in options.lef for path in glob.glob(pattern)})
    for pattern in options.lef:
        if not glob.glob(pattern):
            raise SystemExit(f"no LEF matches {pattern}")
    layout = Layout(options.def_file, lefs)
    findings = Findings()
    if options.unbalance:
        if options.level != "rce_top":
            raise SystemExit("only the top's layout can be unbalanced")
        unbalance(layout, options.unbalance, options.def_file)
        return 0
    if options.spare_list:
        write_spare_list(layout, options.level, options.spare_list)
        return 0
    if options.spoil_spares:
        spoil_spares(layout, options.level, options.def_file, *options.spoil_spares)
        return 0

    if options.level == "rce_slice":
        check_slice(findings, layout, options.stage)
        blocks = set()
    else:
        placed = check_top(findings, layout) or {}
        blocks = {name for name, part in layout.macros().items() if part["master"] == "rce_slice"}

    members = {}
    lengths = trace_chains(findings, layout, level["chains"], blocks, members)
    chains = len([name for name in layout.pins if re.fullmatch(r"scan_in\[\d+\]", name)])
    findings.check(chains == level["chains"], f"chains: {chains} scan inputs", f"chains: {chains} scan inputs, the plan has {level['chains']}")
    if len(lengths) == level["chains"]:
        counts = [flops for flops, _, _ in lengths.values()]
        findings.check(True, f"chains: {len(lengths)} chains traced, {min(counts)} to {max(counts)} flops of this level each", "")
        if options.level == "rce_top":
            wrong = [f"chain {chain}: {blocks_passed}" for chain, (_, blocks_passed, _) in lengths.items()
                     if len(blocks_passed) != 2 or any(not re.search(rf"g_slice\\?\[{chain // 2}\\?\]", entry) for entry in blocks_passed)]
            findings.check(not wrong, "chains: each passes two chains of slice i/2",
                           f"chains: each top chain must pass two chains of slice i/2; {'; '.join(wrong[:4])}")
            # a lockup latch on the spine side of each change of clock branch, into the slice and out of it
            def latched(kinds):
                kinds = [kind for kind in kinds if kind != "buffer"]
                if "block" not in kinds:
                    return False
                first = kinds.index("block")
                last = len(kinds) - 1 - kinds[::-1].index("block")
                return first > 0 and kinds[first - 1] == "latch" and last + 1 < len(kinds) and kinds[last + 1] == "latch"
            unlatched = [f"chain {chain}" for chain, (_, _, kinds) in lengths.items() if not latched(kinds)]
            findings.check(not unlatched, "lockups: a latch on each chain's way into and out of its slice",
                           f"lockups: no latch right before or after the slice on {', '.join(unlatched[:4])}")
            top_def = Path(options.def_file)
            hold_balance(findings, lengths, options.slice_def or str(top_def.parent.parent / "rce_slice" / top_def.name))
    elif options.level == "rce_top":
        findings.check(False, "", f"balance: {len(lengths)} of {level['chains']} top chains traced, too few to judge the balance")

    used = Path(options.used_spares).read_text().split() if options.used_spares else ()
    check_spares(findings, layout, options.level, options.spares, members, len(lengths) == level["chains"], used)

    low, high = level["layers"]
    routing_settings(findings, options.settings or level["settings"], low, high)
    order = {name: index for index, name in enumerate(LAYER_ORDER)}
    high_pins = [f"{name} on {pin['layer']}" for name, pin in layout.pins.items() if order.get(pin["layer"], 99) > order[high]]
    findings.check(not high_pins, f"layers: every pin lies on {high} or below",
                   f"layers: pins above {high}: {', '.join(high_pins[:4])}")

    for line in findings.passes:
        print(f"ok    {line}")
    for line in findings.notes:
        print(f"      {line}")
    for line in findings.misses:
        print(f"MISS  {line}")
    print(f"{options.level}: {len(findings.passes)} targets met, {len(findings.misses)} missed")
    return 1 if findings.misses else 0


if __name__ == "__main__":
    sys.exit(main())
