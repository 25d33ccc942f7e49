#!/usr/bin/env python3
"""Scan shift check of a routed netlist: chains traced from the netlist, then shifted in simulation."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift_netlist as netlists  # noqa: E402

FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^(INV|CKINV)\w*x")
SCAN_IN = re.compile(r"scan_in\[(\d+)\]")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")
MARGIN = 64


class Step:
    def __init__(self, kind, instance, flops=0, inverting=0, detail=""):
        self.kind = kind
        self.instance = instance
        self.flops = flops
        self.inverting = inverting
        self.detail = detail

    def key(self):
        return (self.kind, self.instance, self.detail)


def classify(netlist, instance, pin, chains_of_block):
    """The scan step that drives a net from (instance, pin), and the net ahead of it."""
    master = netlist.master(instance)
    pins = netlist.pins
    if FLOP.match(master) and pin == "QN":
        return Step("flop", instance, 1, 1), pins.get((instance, "SI"))
    if FLOP.match(master) and pin == "Q":
        return Step("flop", instance, 1, 0), pins.get((instance, "SI"))
    if LATCH.match(master) and pin == "Q":
        return Step("latch", instance), pins.get((instance, "D"))
    if BUFFER.match(master) and pin == "Y":
        return Step("buffer", instance), pins.get((instance, "A"))
    if INVERTER.match(master) and pin == "Y":
        return Step("inverter", instance, 0, 1), pins.get((instance, "A"))
    found = SCAN_OUT.fullmatch(pin)
    if master in chains_of_block and found:
        chain = chains_of_block[master].get(int(found[1]))
        if chain is None or chain["fault"]:
            return Step("fault", instance, detail=f"{instance} chain {found[1]} is not a sound chain of {master}"), None
        step = Step("block", instance, chain["flops"], chain["inverting"], f"chain {found[1]}")
        return step, pins.get((instance, f"scan_in[{found[1]}]"))
    return None, None


def trace_back(netlist, index, chains_of_block):
    """From scan_out[index] back to scan_in[index]: each net has one driver, so the walk is unique."""
    net, steps, seen = f"scan_out[{index}]", [], set()
    while True:
        if net is None or net.startswith("1'b"):
            return list(reversed(steps)), f"a scan input is tied to {net or 'nothing'}"
        if net in seen:
            return list(reversed(steps)), f"the chain loops through net {net}"
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return list(reversed(steps)), f"net {net} has no driver"
        instance, pin = driver
        if instance == "PORT":
            if pin == f"scan_in[{index}]":
                return list(reversed(steps)), None
            return list(reversed(steps)), f"the chain reaches port {pin}"
        step, ahead = classify(netlist, instance, pin, chains_of_block)
        if step is None:
            return list(reversed(steps)), f"net {net} is driven by {netlist.master(instance)} {instance} pin {pin}, not by a scan element"
        if step.kind == "fault":
            return list(reversed(steps)), step.detail
        steps.append(step)
        net = ahead


def scan_loads(netlist, net, chains_of_block, end, depth=12):
    """Scan elements fed by a net, directly or through repeaters; the end port counts as one."""
    found = []
    for instance, pin in netlist.loads.get(net, []):
        if instance == "PORT":
            if pin == end:
                found.append(("end", None))
            continue
        master = netlist.master(instance)
        if FLOP.match(master) and pin == "SI":
            found.append(("flop", instance))
        elif LATCH.match(master) and pin == "D" and latch_on_chain(netlist, instance, chains_of_block, end, depth):
            found.append(("latch", instance))
        elif master in chains_of_block and SCAN_IN.fullmatch(pin):
            found.append(("block", instance, pin))
        elif depth and (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            output = netlist.pins.get((instance, "Y"))
            if output and scan_loads(netlist, output, chains_of_block, end, depth - 1):
                found.append(("repeater", instance))
    return found


def latch_on_chain(netlist, instance, chains_of_block, end, depth):
    output = netlist.pins.get((instance, "Q"))
    return bool(output) and any(kind != "latch" for kind, *_ in scan_loads(netlist, output, chains_of_block, end, depth - 1))


def trace_forward(netlist, index, chains_of_block):
    """From scan_in[index] forward until the chain ends or stops being unique."""
    net, end, steps = f"scan_in[{index}]", f"scan_out[{index}]", []
    for _ in range(200000):
        loads = scan_loads(netlist, net, chains_of_block, end)
        if len(loads) != 1:
            names = ", ".join(load[1] or "the scan output" for load in loads[:3])
            return steps, f"net {net} feeds {len(loads)} scan elements{': ' + names if names else ''}"
        kind, instance, *rest = loads[0]
        if kind == "end":
            return steps, None
        if kind == "block":
            pin = rest[0].replace("scan_in", "scan_out")
        else:
            pin = {"flop": "QN", "latch": "Q", "repeater": "Y"}[kind]
        if kind == "flop" and (instance, pin) not in netlist.pins:
            pin = "Q"
        step, _ = classify(netlist, instance, pin, chains_of_block)
        if step is None or step.kind == "fault":
            return steps, step.detail if step else f"{instance} pin {pin} is not a scan output"
        steps.append(step)
        net = netlist.pins.get((instance, pin))
        if net is None:
            return steps, f"{instance} pin {pin} drives no net"
    return steps, "the chain does not end"


def summarize(steps):
    return {"flops": sum(step.flops for step in steps),
            "inverting": sum(step.inverting for step in steps),
            "latches": sum(step.kind == "latch" for step in steps),
            "repeaters": sum(step.kind in ("buffer", "inverter") for step in steps),
            "blocks": [f"{step.instance} {step.detail}" for step in steps if step.kind == "block"]}


def trace_level(netlist, count, chains_of_block):
    chains = {}
    for index in range(count):
        backward, back_fault = trace_back(netlist, index, chains_of_block)
        forward, forward_fault = trace_forward(netlist, index, chains_of_block)
        faults = [text for text in (forward_fault, back_fault) if text]
        if not faults and [step.key() for step in forward] != [step.key() for step in backward]:
            faults.append("the forward and backward traces differ")
        if back_fault:
            # expected timing of a broken chain: the part from scan_in up to the break, then the part after it
            known = {step.key() for step in forward}
            path = forward + [step for step in backward if step.key() not in known]
        else:
            path = backward
        chain = summarize(path)
        chain.update({"name": f"scan_in[{index}] -> scan_out[{index}]", "fault": "; ".join(faults) or None,
                      "estimated": bool(back_fault),
                      "members": sorted({step.instance for step in path if step.kind == "flop"}),
                      "first": next((step.instance for step in path if step.kind == "flop"), None),
                      "last": next((step.instance for step in reversed(path) if step.kind == "flop"), None),
                      "block_steps": [(step.instance, step.detail) for step in path if step.kind == "block"]})
        chains[index] = chain
    return chains


def coverage(netlist, chains):
    flops = {name for name in netlist.module.order if FLOP.match(netlist.master(name))}
    owners = {}
    for index, chain in chains.items():
        for member in chain["members"]:
            owners.setdefault(member, []).append(index)
    missing = sorted(flops - set(owners))
    doubled = sorted(name for name, found in owners.items() if len(found) > 1)
    return {"flops": len(flops), "missing": missing, "doubled": doubled}


def block_coverage(netlist, chains, block_master, block_chains):
    blocks = sorted(name for name in netlist.module.order if netlist.master(name) == block_master)
    used = {}
    for index, chain in chains.items():
        for instance, detail in chain["block_steps"]:
            used.setdefault((instance, detail), []).append(index)
    misses = [f"{instance} chain {number} is on {len(used.get((instance, f'chain {number}'), []))} top chains"
              for instance in blocks for number in block_chains
              if len(used.get((instance, f"chain {number}"), [])) != 1]
    for index, chain in chains.items():
        owners = {instance for instance, _ in chain["block_steps"]}
        if len(chain["block_steps"]) != 2 or len(owners) != 1:
            misses.append(f"top chain {index} passes {len(chain['block_steps'])} block chains of {len(owners)} blocks")
    return {"blocks": len(blocks), "misses": misses}


def chain_count(module):
    return len(module.bits("scan_in")) if "scan_in" in module.widths else 0


def port_hookup(module, driven):
    lines = []
    for port in module.ports:
        if port in driven:
            lines.append(f"    .{port}({driven[port]})")
        elif module.directions.get(port) == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    return ",\n".join(lines)


def write_bench(out, module, cycles):
    count = chain_count(module)
    driven = {"clk": "clk", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}
    for port in module.ports:
        if re.fullmatch(r"\w*rst_n", port):
            driven[port] = "1'b1"
    text = f"""// generated by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  integer results;

  {module.name} dut (
{port_hookup(module, driven)}
  );

  // input set up after the falling edge, output sampled just ahead of the rising edge
  initial begin
    $readmemb("{out / 'stimulus.mem'}", stimulus);
    results = $fopen("{out / 'results.txt'}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1 scan_in = stimulus[cycle];
      #3 $fwrite(results, "%0d %b %b\\n", cycle, scan_in, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fwrite(results, "end %0d\\n", CYCLES);
    $fclose(results);
    $finish;
  end
endmodule
"""
    (out / "scan_shift_tb.sv").write_text(text)


def prepare(options):
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in [options.netlist] + ([options.slice_netlist] if options.slice_netlist else []):
        if not Path(path).is_file():
            raise SystemExit(f"FAIL netlist {path} is missing")
    outputs = netlists.cell_directions(options.cells)

    blocks, chains_of_block, slice_report = {}, {}, None
    if options.slice_netlist:
        slice_module = netlists.read_modules(options.slice_netlist).get(options.slice_module)
        if slice_module is None:
            raise SystemExit(f"FAIL {options.slice_netlist} has no module {options.slice_module}")
        slice_netlist = netlists.Netlist(slice_module, outputs)
        slice_chains = trace_level(slice_netlist, chain_count(slice_module), {})
        blocks[options.slice_module] = slice_module
        chains_of_block[options.slice_module] = slice_chains
        slice_report = {"chains": slice_chains, "coverage": coverage(slice_netlist, slice_chains)}

    modules = netlists.read_modules(options.netlist)
    if options.top not in modules:
        raise SystemExit(f"FAIL {options.netlist} has no module {options.top}")
    module = modules[options.top]
    netlist = netlists.Netlist(module, outputs, blocks)
    count = chain_count(module)
    if not count:
        raise SystemExit(f"FAIL module {options.top} has no scan_in port")
    chains = trace_level(netlist, count, chains_of_block)
    report = {"top": options.top, "netlist": str(Path(options.netlist).resolve()), "chains": chains,
              "coverage": coverage(netlist, chains), "slice": slice_report}
    if options.slice_netlist:
        report["blocks"] = block_coverage(netlist, chains, options.slice_module, range(chain_count(blocks[options.slice_module])))

    longest = max(max(chain["flops"] for chain in chains.values()), 1)
    cycles = 2 * longest + MARGIN
    generator = random.Random(options.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    (out / "stimulus.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))
    report["cycles"] = cycles
    report["seed"] = options.seed
    (out / "trace.json").write_text(json.dumps(report, indent=1))
    write_bench(out, module, cycles)

    sources = netlists.cell_model_files(options.cells, out / "cells", options.suffixes)
    sources += [str(Path(path).resolve()) for path in options.macros]
    if options.slice_netlist:
        sources.append(str(Path(options.slice_netlist).resolve()))
    sources += [str(Path(options.netlist).resolve()), str(out / "scan_shift_tb.sv")]
    (out / "sources.f").write_text("\n".join(sources) + "\n")

    for index, chain in chains.items():
        state = f"fault: {chain['fault']}" if chain["fault"] else "traced"
        print(f"trace {options.top} chain {index}: {chain['flops']} flops, {chain['latches']} lockup latches, "
              f"{chain['inverting']} inverting stages, {state}")
    print(f"trace {options.top}: {cycles} shift cycles, seed {options.seed}")


def compare(options):
    out = Path(options.out)
    report = json.loads((out / "trace.json").read_text())
    chains = {int(index): chain for index, chain in report["chains"].items()}
    count, cycles = len(chains), report["cycles"]
    results = out / "results.txt"
    if not results.is_file():
        print(f"FAIL {report['top']}: no simulation results in {results}")
        return 1

    stimulus = [line.strip() for line in (out / "stimulus.mem").read_text().splitlines()]
    lines = results.read_text().splitlines()
    pattern = re.compile(rf"^(\d+) ([01]{{{count}}}) ([01xzXZ]{{{count}}})$")
    if len(lines) != cycles + 1 or lines[-1] != f"end {cycles}":
        print(f"FAIL {report['top']}: the simulation wrote {len(lines)} lines, {cycles + 1} expected with the end line last")
        return 1
    sent = [0] * count
    seen = [0] * count
    unknown = [0] * count
    for cycle, line in enumerate(lines[:-1]):
        found = pattern.match(line)
        if not found or int(found[1]) != cycle or found[2] != stimulus[cycle]:
            print(f"FAIL {report['top']}: result line {cycle + 1} is not understood: {line[:80]}")
            return 1
        for index in range(count):
            if found[2][count - 1 - index] == "1":
                sent[index] |= 1 << cycle
            value = found[3][count - 1 - index]
            if value == "1":
                seen[index] |= 1 << cycle
            elif value != "0":
                unknown[index] |= 1 << cycle

    failures = 0
    everything = (1 << cycles) - 1
    for index, chain in sorted(chains.items()):
        length, polarity = chain["flops"], chain["inverting"] % 2
        window = everything & ~((1 << length) - 1)
        expected = ((sent[index] << length) ^ (everything if polarity else 0)) & everything
        wrong = ((expected ^ seen[index]) | unknown[index]) & window
        kind = "inverted" if polarity else "true"
        label = f"{report['top']} chain {index} ({chain['name']})"
        numbers = f"{length} flops, {chain['latches']} lockup latches, {kind}"
        if chain["fault"] is None and wrong == 0:
            print(f"PASS {label}: {numbers}, {cycles - length} cycles compared")
            continue
        failures += 1
        reasons = []
        if chain["fault"]:
            reasons.append(f"trace: {chain['fault']}")
        if wrong:
            first = (wrong & -wrong).bit_length() - 1
            got = "x" if unknown[index] >> first & 1 else str(seen[index] >> first & 1)
            reasons.append(f"first mismatch at cycle {first} (expected {expected >> first & 1}, got {got}), "
                           f"{bin(wrong).count('1')} of {cycles - length} cycles wrong{', length estimated around the break' if chain['estimated'] else ''}"
                           f"; {observed(sent[index], seen[index], unknown[index], cycles)}")
        else:
            reasons.append("the simulation matches the traced path")
        print(f"FAIL {label}: {numbers}; {'; '.join(reasons)}")

    misses = report["coverage"]["missing"]
    doubled = report["coverage"]["doubled"]
    if misses or doubled:
        failures += 1
        print(f"FAIL {report['top']} coverage: {len(misses)} of {report['coverage']['flops']} scan flops on no chain"
              f"{' (' + ', '.join(misses[:3]) + ')' if misses else ''}, {len(doubled)} on two chains")
    else:
        print(f"PASS {report['top']} coverage: every one of {report['coverage']['flops']} scan flops is on exactly one chain")
    if "blocks" in report:
        if report["blocks"]["misses"]:
            failures += 1
            print(f"FAIL {report['top']} slice chains: {'; '.join(report['blocks']['misses'][:4])}")
        else:
            print(f"PASS {report['top']} slice chains: each of {report['blocks']['blocks']} slices has each chain on one top chain, "
                  f"and each top chain passes two chains of one slice")
    print(f"{report['top']} scan shift: {count + 1 + ('blocks' in report) - failures} passed, {failures} failed")
    return 1 if failures else 0


def observed(sent, seen, unknown, cycles):
    """The delay and polarity that the output follows, if any."""
    everything = (1 << cycles) - 1
    for delay in range(0, cycles // 2):
        window = everything & ~((1 << delay) - 1)
        for polarity in (0, 1):
            expected = ((sent << delay) ^ (everything if polarity else 0)) & everything
            if not ((expected ^ seen) | unknown) & window:
                return f"the output follows the input {delay} cycles later{', inverted' if polarity else ''}"
    return "the output follows the input at no delay up to half the run"


def rewire(options):
    """A copy of the netlist with one chain broken: a flop's scan input moved to its data net, or its scan enable cut."""
    report = json.loads(Path(options.trace).read_text())
    chain = report["chains"][str(options.chain)]
    members = chain["members"]
    if chain["fault"] or not members:
        raise SystemExit(f"chain {options.chain} is not sound in {options.trace}, so it can't be broken on purpose")
    target = sorted(members)[len(members) // 2]
    text = Path(report["netlist"]).read_text()
    escaped = "\\" + target + " " if not re.fullmatch(r"[A-Za-z_]\w*", target) else target
    start = text.find(f" {escaped} (")
    if start < 0:
        raise SystemExit(f"instance {target} not found in the netlist text")
    end = text.index(";", start)
    cell = text[start:end]
    pin = "SI" if options.fault == "scan-input" else "SE"
    found = re.search(rf"\.{pin}\((.*?)\)(?=,|\s*\)\s*$)", cell, re.S)
    data = re.search(r"\.D\((.*?)\)(?=,|\s*\)\s*$)", cell, re.S)
    if not found or not data:
        raise SystemExit(f"instance {target} has no {pin} or D connection")
    replacement = data[1] if options.fault == "scan-input" else "1'b0"
    changed = cell[:found.start(1)] + replacement + cell[found.end(1):]
    Path(options.output).write_text(text[:start] + changed + text[end:])
    Path(options.output + ".target").write_text(f"{options.chain} {target} {options.fault}\n")
    print(f"broken: chain {options.chain} flop {target} pin {pin} now on {replacement.strip()}")


def verdict(options):
    """Whether a run on a broken netlist failed on the broken chain alone, and by the expected means."""
    chain, target, fault = Path(options.target).read_text().split()
    lines = Path(options.report).read_text().splitlines()
    mine = [line for line in lines if re.match(rf"^(PASS|FAIL) \S+ chain {chain} ", line)]
    others = [line for line in lines if re.match(r"^FAIL \S+ chain \d+ ", line) and line not in mine]
    passes = [line for line in lines if re.match(r"^PASS \S+ chain \d+ ", line)]
    label = f"scan-shift selftest, chain {chain} with {target} {'moved off the chain' if fault == 'scan-input' else 'out of shift'}"
    reasons = []
    if options.status == 0:
        reasons.append("the check exited 0")
    if len(mine) != 1 or not mine[0].startswith("FAIL") or "first mismatch at cycle" not in mine[0]:
        reasons.append(f"chain {chain} did not fail with a mismatching cycle")
    elif fault == "scan-input" and "trace:" not in mine[0]:
        reasons.append("the trace did not see the break")
    elif fault == "scan-enable" and "trace:" in mine[0]:
        reasons.append("the trace failed, so the simulation was not what caught it")
    if others:
        reasons.append(f"{len(others)} other chains failed")
    if not passes:
        reasons.append("no other chain passed")
    if reasons:
        print(f"FAIL {label}: {'; '.join(reasons)}")
        return 1
    print(f"PASS {label}: {mine[0][5:]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="trace the chains and write the testbench")
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--slice-netlist")
    step.add_argument("--slice-module", default="rce_slice")
    step.add_argument("--cells", required=True, help="folder of the kit's cell models")
    step.add_argument("--macros", nargs="*", default=[])
    step.add_argument("--suffixes", nargs="*", default=["L", "SL"], help="threshold suffixes besides R")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", required=True)

    step = commands.add_parser("compare", help="hold the simulated outputs to the traced chains")
    step.add_argument("--out", required=True)

    step = commands.add_parser("rewire", help="write a netlist copy with one chain broken")
    step.add_argument("--trace", required=True)
    step.add_argument("--chain", type=int, required=True)
    step.add_argument("--fault", choices=["scan-input", "scan-enable"], default="scan-input")
    step.add_argument("--output", required=True)

    step = commands.add_parser("verdict", help="judge a run on a broken netlist")
    step.add_argument("--report", required=True)
    step.add_argument("--status", type=int, required=True)
    step.add_argument("--target", required=True)

    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
        return 0
    if options.command == "compare":
        return compare(options)
    if options.command == "verdict":
        return verdict(options)
    rewire(options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
