#!/usr/bin/env python3
"""Write stand-in views of rce_slice (LEF abstract and Liberty) for the top level before the slice is routed.

The outline and pins come from a slice DEF when one is given (its die area, placed pins and supply pins),
else from the planned outline with the pins spread along the spine edge as the floorplan places them.
The Liberty view times every port at the slice's own budgets: inputs are due 0.60 ns after the clock edge
at the slice and held 0.03 ns, outputs leave 0.511 ns after it. It has no clock insertion delay, so figures
that rest on it are estimates. The files are generated into the build folder and are never committed.
"""

import argparse
import os
import re
from pathlib import Path

PLANNED_SIZE = (114.048, 106.92)
PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.384
M5_PITCH, M5_OFFSET = 0.048, 0.012
SUPPLY_LAYER = "M6"
SUPPLY_WIDTH, SUPPLY_PITCH, SUPPLY_OFFSET = 0.288, 5.4, 0.513
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6"]


def package_widths(text):
    return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def ports(slice_rtl, package_rtl):
    widths = package_widths(Path(package_rtl).read_text())
    header = Path(slice_rtl).read_text().split(");", 1)[0]
    found = []
    for direction, msb, names in re.findall(r"(input|output)\s+logic\s*(?:\[([^:\]]+):0\])?\s*([\w\s,]+?)\s*(?:,|$)", header, re.M):
        for name in [word.strip() for word in names.split(",") if word.strip()]:
            if not msb:
                found.append((name, direction, None))
                continue
            top = msb.strip()
            width = int(top) + 1 if top.isdigit() else widths[top.replace("-1", "").strip()]
            found.extend((f"{name}[{bit}]", direction, bit) for bit in range(width))
    return found


def on_track(x):
    return round(M5_OFFSET + M5_PITCH * round((x - M5_OFFSET) / M5_PITCH), 3)


def spread(names, start, end):
    step = (end - start) / max(len(names), 1)
    return {name: on_track(start + step * (index + 0.5)) for index, name in enumerate(names)}


def planned_pins(port_list, size):
    width, height = size
    names = [name for name, _, _ in port_list]
    base = lambda name: name.split("[")[0]
    west = [name for name in names if base(name) in ("hdr_valid", "hdr_op", "hdr_data", "cmd_valid", "cmd_data")]
    east = [name for name in names if base(name) in ("res_valid", "res_data", "cmd_credit", "ret_drop")]
    beside = [name for name in names if base(name) in ("rst_n", "ready", "scan_en", "scan_in", "scan_out")]
    centre = width / 2
    places = {"clk": on_track(centre)}
    places |= spread(beside[: len(beside) // 2], centre - 6.0, centre - 0.5)
    places |= spread(beside[len(beside) // 2:], centre + 0.5, centre + 6.0)
    places |= spread(west, 4.0, centre - 8.0)
    places |= spread(east, centre + 8.0, width - 4.0)
    shapes = {name: (PIN_LAYER, (x - PIN_WIDTH / 2, height - PIN_DEPTH, x + PIN_WIDTH / 2, height)) for name, x in places.items()}
    supplies = {"VDD": [], "VSS": []}
    y, index = SUPPLY_OFFSET, 0
    while y + SUPPLY_WIDTH < height:
        supplies["VDD" if index % 2 == 0 else "VSS"].append((SUPPLY_LAYER, (0.0, y, width, y + SUPPLY_WIDTH)))
        y += SUPPLY_PITCH / 2
        index += 1
    return shapes, supplies


def def_pins(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    x0, y0, x1, y1 = (int(value) / scale for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)[1]
    shapes, supplies = {}, {"VDD": [], "VSS": []}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        supply = "USE POWER" in entry or "USE GROUND" in entry
        for port in re.split(r"\+\s+PORT", entry)[1:] or [entry]:
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                raise SystemExit(f"{path}: pin {name[1]} is not placed")
            place_x, place_y, orient = int(place[1]), int(place[2]), place[3]
            if orient not in ("N", "FN"):
                raise SystemExit(f"{path}: pin {name[1]} has orientation {orient}, which this script does not turn")
            for layer, a, b, c, d in re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                xs = sorted(place_x + int(value) for value in (a, c))
                ys = sorted(place_y + int(value) for value in (b, d))
                rect = (xs[0] / scale - x0, ys[0] / scale - y0, xs[1] / scale - x0, ys[1] / scale - y0)
                if supply:
                    supplies.setdefault(name[2], []).append((layer, rect))
                else:
                    shapes[name[1]] = (layer, rect)
    return (x1 - x0, y1 - y0), shapes, supplies


def write_lef(path, size, port_list, shapes, supplies):
    width, height = size
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO rce_slice", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", "  FOREIGN rce_slice 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for name, direction, _ in port_list:
        if name not in shapes:
            raise SystemExit(f"port {name} of rce_slice has no pin shape")
        layer, (a, b, c, d) = shapes[name]
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;", "    END", f"  END {name}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if not supplies.get(net):
            raise SystemExit(f"rce_slice has no {net} pin shapes")
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer, (a, b, c, d) in supplies[net]:
            lines += [f"      LAYER {layer} ;", f"        RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;"]
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        # leave the pin strip along the spine edge open on the pin layers so the top can reach the pins
        top = height - 1.0 if layer in ("M5", "M6") else height
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {top:.3f} ;"]
    lines += ["  END", "END rce_slice", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


# the clock period in ps, which a speed grade sets
PERIOD_PS = float(os.environ.get("CLOCK_PERIOD", "1111"))
INPUT_BUDGET_PS, INPUT_HOLD_PS = 600.0, 30.0
OUTPUT_BUDGET_PS = 600.0
TRANSITION_PS = 20.0
PIN_CAPACITANCE_FF = 0.6


def timing_arcs(direction, setup, clock_to_output):
    if direction == "input":
        lines = [f"      capacitance : {PIN_CAPACITANCE_FF} ;"]
        for kind, value in (("setup_rising", setup), ("hold_rising", INPUT_HOLD_PS)):
            lines += ["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {kind} ;",
                      f'        rise_constraint (scalar) {{ values ("{value:.1f}") ; }}',
                      f'        fall_constraint (scalar) {{ values ("{value:.1f}") ; }}', "      }"]
        return lines
    return ["      timing () {", '        related_pin : "clk" ;', "        timing_type : rising_edge ;",
            f'        cell_rise (scalar) {{ values ("{clock_to_output:.1f}") ; }}',
            f'        cell_fall (scalar) {{ values ("{clock_to_output:.1f}") ; }}',
            f'        rise_transition (scalar) {{ values ("{TRANSITION_PS:.1f}") ; }}',
            f'        fall_transition (scalar) {{ values ("{TRANSITION_PS:.1f}") ; }}', "      }"]


def write_liberty(path, size, port_list):
    setup = PERIOD_PS - INPUT_BUDGET_PS
    clock_to_output = PERIOD_PS - OUTPUT_BUDGET_PS
    buses, singles = {}, []
    for name, direction, bit in port_list:
        if bit is None:
            singles.append((name, direction))
        else:
            buses.setdefault(name.split("[")[0], [direction, 0])[1] += 1
    lines = ["library (rce_slice_stub) {", "  delay_model : table_lookup ;", '  time_unit : "1ps" ;',
             '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', '  pulling_resistance_unit : "1kohm" ;',
             "  capacitive_load_unit (1, ff) ;", "  nom_process : 1 ;", "  nom_voltage : 0.63 ;", "  nom_temperature : 100 ;",
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;", "  output_threshold_pct_rise : 50 ;",
             "  output_threshold_pct_fall : 50 ;", "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;"]
    for width in sorted({width for _, width in buses.values()}):
        lines += [f"  type (bus_{width}) {{", "    base_type : array ;", "    data_type : bit ;", f"    bit_width : {width} ;",
                  f"    bit_from : {width - 1} ;", "    bit_to : 0 ;", "    downto : true ;", "  }"]
    lines += ["  cell (rce_slice) {", f"    area : {size[0] * size[1]:.3f} ;", "    dont_use : true ;", "    dont_touch : true ;",
              "    interface_timing : true ;"]
    for name, direction in singles:
        lines += [f"    pin ({name}) {{", f"      direction : {direction} ;"]
        if name == "clk":
            lines += ["      clock : true ;", f"      capacitance : {2 * PIN_CAPACITANCE_FF} ;"]
        else:
            lines += timing_arcs(direction, setup, clock_to_output)
        lines.append("    }")
    for name, (direction, width) in buses.items():
        lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width} ;", f"      direction : {direction} ;"]
        lines += timing_arcs(direction, setup, clock_to_output)
        lines.append("    }")
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl/rce_slice.sv")
    parser.add_argument("--package", default="rtl/rce_pkg.sv")
    parser.add_argument("--def", dest="def_file", help="a placed or routed rce_slice DEF")
    parser.add_argument("-o", "--output", required=True, help="the LEF")
    parser.add_argument("--liberty", help="the Liberty view")
    options = parser.parse_args()
    port_list = ports(options.rtl, options.package)
    if options.def_file:
        size, shapes, supplies = def_pins(options.def_file)
    else:
        size = PLANNED_SIZE
        shapes, supplies = planned_pins(port_list, size)
    write_lef(options.output, size, port_list, shapes, supplies)
    if options.liberty:
        write_liberty(options.liberty, size, port_list)


if __name__ == "__main__":
    main()
