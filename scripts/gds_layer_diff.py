#!/usr/bin/env python3
import argparse
import os
import re
import resource
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

try:
    import klayout.db as db
except ImportError:
    import pya as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}

# Base-layer changes in the top are measured on merged geometry only inside windows under this share of the die,
# because a wider window means a flat merge of most of the chip. A wider change fails unmeasured.
WINDOW_LIMIT = 0.01


class CannotCompare(Exception):
    pass


# layer names of the kit
def kit_layers(platform):
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(technology_file):
        raise CannotCompare(f"no technology file {technology_file}")
    names = {}

    def add(name, key):
        if key in names:
            return
        if name in names.values():
            name = f"{name}.{key[1]}"
        names[key] = name

    tree = ElementTree.parse(technology_file)
    layer_map = tree.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        add(name, (int(layer), int(datatype)))

    properties_file = os.path.join(os.path.dirname(technology_file), tree.findtext("layer-properties_file") or "")
    if not os.path.isfile(properties_file):
        raise CannotCompare(f"no layer properties file {properties_file}")
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not words:
            continue
        suffix = PURPOSES.get(words[-1].lower())
        if suffix is None:
            suffix = ""
        else:
            words = words[:-1]
        add("".join(words).upper() + suffix, (int(source.group(1)), int(source.group(2))))

    for name, key in reader_layers(technology_file, platform).items():
        add(name, key)
    return names


# The DEF reader numbers the layers that the technology names without a number (placement blockages, regions)
# itself, from the numbers that the tech LEF leaves free. A small DEF read with the same settings shows which.
# Note that the numbers follow the kinds present, so a DEF with regions and no placement blockage puts
# REGIONS where this names PLACEMENT_BLK. Neither is a mask layer.
def reader_layers(technology_file, platform):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", os.path.basename(path)) for path in config.lef_files]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        raise CannotCompare(f"no tech LEF {missing[0]}")
    config.lef_files = lefs
    config.read_lef_with_def = False
    units = round(1 / technology.dbu)
    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "probe.def")
        with open(probe, "w") as file:
            file.write(f"VERSION 5.8 ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS {units} ;\n"
                       f"DIEAREA ( 0 0 ) ( {units} {units} ) ;\n"
                       "REGIONS 1 ;\n- region ( 0 0 ) ( 10 10 ) ;\nEND REGIONS\n"
                       "BLOCKAGES 1 ;\n- PLACEMENT RECT ( 0 0 ) ( 10 10 ) ;\nEND BLOCKAGES\nEND DESIGN\n")
        layout = db.Layout()
        layout.read(probe, options)
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name:
            result[info.name] = (info.layer, info.datatype)
    return result


def read(path):
    if not os.path.isfile(path):
        raise CannotCompare(f"missing file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotCompare(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotCompare(f"{path} has {len(tops)} top cells ({', '.join(sorted(cell.name for cell in tops)[:5])})")
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


class Differences:
    def __init__(self, before, after):
        self.layouts = {"removed": before, "added": after}
        self.top = before.top_cell().name
        self.cell = None
        self.key = None
        self.shapes = Counter()
        self.texts = set()
        self.windows = defaultdict(db.Region)
        self.instances = Counter()
        self.placed = defaultdict(db.Region)
        self.cells_only = {"removed": [], "added": []}
        self.held = {}

        diff = db.LayoutDiff()
        diff.on_begin_cell += self.begin_cell
        diff.on_begin_layer += self.begin_layer
        for side, ending in (("removed", "a_only"), ("added", "b_only")):
            for kind in ("polygon", "box", "path", "edge"):
                getattr(diff, f"on_{kind}_in_{ending}").add(lambda shape, prop_id, side=side: self.shape(side, shape))
            getattr(diff, f"on_text_in_{ending}").add(lambda text, prop_id, side=side: self.text(side, text))
            getattr(diff, f"on_instance_in_{ending}").add(lambda array, prop_id, side=side: self.instance(side, array))
            getattr(diff, f"on_cell_in_{ending}").add(lambda cell, side=side: self.cells_only[side].append(cell.name))

        # Verbose keeps the comparison going past the first difference. Properties (net and instance names) are
        # not mask data, and duplicates do not change a mask.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.NoProperties | db.LayoutDiff.IgnoreDuplicates
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        same = diff.compare(before, after, flags)
        if not same and not (self.shapes or self.instances or any(self.cells_only.values())):
            raise CannotCompare("the files differ in a way that is not listed by shape, instance or cell")

    def begin_cell(self, cell_before, cell_after):
        self.cell = cell_before.name

    def begin_layer(self, info, index_before, index_after):
        self.key = (info.layer, info.datatype)

    def shape(self, side, shape):
        self.shapes[(self.cell, self.key, side)] += 1
        if self.cell == self.top:
            self.windows[self.key].insert(shape.bbox())

    def text(self, side, text):
        self.shapes[(self.cell, self.key, side)] += 1
        if self.cell == self.top:
            self.texts.add(self.key)

    def instance(self, side, array):
        layout = self.layouts[side]
        name = layout.cell(array.cell_index).name
        self.instances[(self.cell, side, name)] += 1
        if self.cell == self.top:
            self.placed[(side, name)].insert(array.bbox(layout))

    # layers that a cell holds, its children's included
    def layers_held(self, side, name):
        if (side, name) not in self.held:
            layout = self.layouts[side]
            cell = layout.cell(name)
            self.held[(side, name)] = {layer_key(layout, index) for index in layout.layer_indexes()
                                       if not cell.bbox(index).empty()}
        return self.held[(side, name)]


# merged geometry and labels of one layer in the top, before against after, inside the windows
def window_change(differences, key, window):
    regions = []
    labels = []
    for layout in differences.layouts.values():
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            labels.append([])
            continue
        shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False)
        regions.append(db.Region(shapes) & window)
        texts = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False)
        texts.shape_flags = db.Shapes.STexts
        labels.append(sorted((text.string, str(text.trans)) for text in db.Texts(texts).each()))
    return regions[0] ^ regions[1], labels[0] != labels[1]


def compare(args):
    before = read(args.before)
    after = read(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CannotCompare(f"database units differ: {before.dbu} against {after.dbu}")
    if before.top_cell().name != after.top_cell().name:
        raise CannotCompare(f"top cells differ: {before.top_cell().name} against {after.top_cell().name}")
    for path, layout in ((args.before, before), (args.after, after)):
        unmapped = sorted(layer_key(layout, index) for index in layout.layer_indexes()
                          if layer_key(layout, index) not in args.names)
        if unmapped:
            raise CannotCompare(f"{path} has layers that the kit does not name: "
                                f"{', '.join(f'{layer}/{datatype}' for layer, datatype in unmapped)}")

    differences = Differences(before, after)
    top = differences.top
    layout_keys = {layer_key(layout, index) for layout in (before, after) for index in layout.layer_indexes()}
    die = before.top_cell().bbox()
    empty_cells = Counter()
    for (cell, side, name), count in differences.instances.items():
        if not differences.layers_held(side, name):
            empty_cells[(side, name)] += count

    rows = []
    for key in sorted(layout_keys):
        row = {"key": key, "name": args.names[key], "top": Counter(), "instances": Counter(), "cells": set()}
        for (cell, shape_key, side), count in differences.shapes.items():
            if shape_key == key:
                if cell == top:
                    row["top"][side] += count
                else:
                    row["cells"].add(cell)
        window = differences.windows[key].dup() if key in differences.windows else db.Region()
        for (cell, side, name), count in differences.instances.items():
            if key not in differences.layers_held(side, name):
                continue
            if cell == top:
                row["instances"][side] += count
                window += differences.placed[(side, name)]
            else:
                row["cells"].add(cell)
        if not (row["top"] or row["instances"] or row["cells"]):
            row["verdict"] = "same"
        elif key in args.allowed:
            row["verdict"] = "allowed"
        elif row["cells"] or key in differences.texts:
            row["verdict"] = "FAIL"
        else:
            # A via landing on a base layer, such as the M1 pad of a V1 via on a pin, adds a shape there that
            # the mask need not show. Such a layer passes when its merged geometry is unchanged.
            window.merge()
            if window.area() > WINDOW_LIMIT * die.area():
                row["verdict"] = "FAIL"
                row["note"] = "too wide to measure"
            else:
                change, labels = window_change(differences, key, window)
                row["verdict"] = "same mask" if change.is_empty() and not labels else "FAIL"
                if not change.is_empty():
                    row["note"] = f"{change.area() * before.dbu ** 2:.6g} um2 at {change.bbox().to_dtype(before.dbu)}"
                elif labels:
                    row["note"] = "labels moved"
        rows.append(row)
    return before, after, differences, rows, empty_cells


def report_lines(args, before, after, differences, rows, empty_cells, seconds):
    lines = [f"before: {args.before}", f"after: {args.after}", f"kit: {args.platform}",
             f"top cell: {differences.top}, {before.cells()} cells before, {after.cells()} after",
             f"allowed: {' '.join(args.allow)}", ""]
    changed = [row for row in rows if row["verdict"] != "same"]
    header = ("layer", "number", "top shapes -/+", "top instances -/+", "cells that differ", "verdict")
    table = [header]
    for row in changed:
        cells = sorted(row["cells"])
        table.append((row["name"], "%d/%d" % row["key"],
                      f"{row['top']['removed']}/{row['top']['added']}",
                      f"{row['instances']['removed']}/{row['instances']['added']}",
                      ", ".join(cells[:3]) + (f" and {len(cells) - 3} more" if len(cells) > 3 else "") or "-",
                      row["verdict"] + (f" ({row['note']})" if "note" in row else "")))
    if changed:
        widths = [max(len(line[column]) for line in table) for column in range(len(header))]
        lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in table]
    else:
        lines.append("no layer differs")
    same = [row for row in rows if row["verdict"] == "same"]
    lines += ["", f"layers without a difference ({len(same)}): " + listing(row["name"] for row in same)]

    for side in ("removed", "added"):
        groups = defaultdict(list)
        for (cell, instance_side, name), count in sorted(differences.instances.items()):
            if cell == differences.top and instance_side == side:
                held = " ".join(sorted(args.names[key] for key in differences.layers_held(side, name)))
                groups[held or "no layout"].append((name, count))
        if groups:
            lines += ["", f"top instances {side}, by the layers that they bring:"]
        for held, cells in sorted(groups.items()):
            lines.append(f"  {sum(count for name, count in cells)} on {held}: "
                         + ", ".join(f"{name} {count}" for name, count in cells))
    inner = defaultdict(set)
    for cell, key, side in differences.shapes:
        if cell != differences.top:
            inner[cell].add(key)
    for (cell, side, name), count in differences.instances.items():
        if cell != differences.top:
            inner[cell] |= differences.layers_held(side, name)
    if inner:
        lines += ["", "cells other than the top that differ:"]
        lines += [f"  {cell}: {' '.join(args.names[key] for key in sorted(keys))}"
                  for cell, keys in sorted(inner.items())]
    for side, cells in differences.cells_only.items():
        if cells:
            file = "before" if side == "removed" else "after"
            lines.append(f"cells only in the {file} file: " + " ".join(sorted(cells)))
    if empty_cells:
        lines.append("instances of cells without a layout: "
                     + " ".join(f"{count} {name} {side}" for (side, name), count in sorted(empty_cells.items())))

    failing = [row["name"] for row in rows if row["verdict"] == "FAIL"]
    lines += ["", "changed layers: " + listing(row["name"] for row in changed if row["verdict"] != "same mask"),
              "same mask: " + listing(row["name"] for row in changed if row["verdict"] == "same mask"),
              "failing layers: " + listing(failing),
              f"run: {seconds:.1f} s, peak memory {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6:.2f} GB",
              "result: " + ("FAIL" if failing or empty_cells else "PASS")]
    return lines, bool(failing or empty_cells)


def listing(names):
    return " ".join(names) or "none"


def main():
    parser = argparse.ArgumentParser(description="list where two GDS files differ, layer by layer")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--allow", action="append", default=[], metavar="LAYER")
    parser.add_argument("--report", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    start = time.time()

    try:
        if os.path.exists(args.report):
            os.remove(args.report)
        args.names = kit_layers(args.platform)
        numbers = {name: key for key, name in args.names.items()}
        unknown = [name for name in args.allow if name.upper() not in numbers]
        if unknown:
            raise CannotCompare(f"layers unknown to the kit: {' '.join(unknown)}")
        args.allowed = {numbers[name.upper()] for name in args.allow}
        lines, failed = report_lines(args, *compare(args), time.time() - start)
    # anything unforeseen is an error too, never a pass
    except Exception as error:
        lines, failed = [f"error: {error}", "result: ERROR"], None

    print("\n".join(lines))
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"error: cannot write {args.report}: {error}")
        sys.exit(2)
    if failed is None:
        sys.exit(2)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
