"""Structural Verilog netlists as written by the router: modules, ports, instances and nets by bit."""

import glob
import os
import re
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.order = []

    def bits(self, name):
        """Bit names of a port or wire, least significant first."""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]


def tokens(text):
    for found in TOKEN.finditer(text):
        escaped, word, based, number, comment, other = found.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else f"{int(digit, 16):04b}" for digit in digits)
    elif base == "o":
        binary = "".join("xxx" if digit == "x" else f"{int(digit, 8):03b}" for digit in digits)
    else:
        binary = f"{int(digits):b}"
    binary = binary.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in reversed(binary)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise ValueError(f"expected '{value}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire", "logic"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise ValueError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value in ("assign", "specify", "initial", "always", "parameter", "localparam"):
                raise ValueError(f"module {module.name} holds '{value}', which a routed netlist should not")
            else:
                self.instance(module)

    def declaration(self, module):
        direction = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            if width:
                module.widths[name] = width
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise ValueError(f"instance of {master} in {module.name} has parameters")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)
        module.order.append(name)

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        self.take()
        if kind == "const":
            return list(reversed(constant_bits(value)))
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return list(reversed(module.bits(value)))


def read_modules(path):
    return Parser(Path(path).read_text()).modules()


def cell_directions(model_dir):
    """Output pins of every kit cell, keyed by the cell name without its threshold suffix."""
    outputs = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v"))):
        for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)endmodule", Path(path).read_text(), re.M | re.S):
            declared = re.findall(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.M)
            outputs[CELL_SUFFIX.sub("", name)] = {pin.strip() for group in declared for pin in group.split(",")}
    if not outputs:
        raise SystemExit(f"no cell models found in {model_dir}")
    return outputs


class Netlist:
    """One module flattened to bit level: drivers and loads of every net."""

    def __init__(self, module, outputs, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    self.drivers[bit] = ("PORT", bit)
                else:
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        for name in module.order:
            master, pins = module.instances[name]
            for pin, bits in pins.items():
                for index, net in enumerate(reversed(bits)):
                    pin_bit = self.pin_bit(master, pin, index, len(bits))
                    self.pins[name, pin_bit] = net
                    if net.startswith("1'b"):
                        continue
                    if self.is_output(master, pin, outputs):
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def pin_bit(self, master, pin, index, count):
        block = self.blocks.get(master)
        if block is not None:
            return block.bits(pin)[index]
        return pin if count == 1 else f"{pin}[{index}]"

    def is_output(self, master, pin, outputs):
        block = self.blocks.get(master)
        if block is not None:
            return block.directions.get(pin) == "output"
        bare = CELL_SUFFIX.sub("", master)
        if bare in outputs:
            return pin in outputs[bare]
        if master.startswith("fakeregfile"):
            return pin.startswith("rdata_out") or pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    def master(self, instance):
        return self.module.instances[instance][0]


def cell_model_files(model_dir, out_dir, suffixes):
    """The kit's models, plus copies renamed for each other threshold suffix (the kit ships RVT models only)."""
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    if not sources:
        raise SystemExit(f"no cell models found in {model_dir}")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = [str(Path(path).resolve()) for path in sources]
    for suffix in suffixes:
        for path in sources:
            text = Path(path).read_text()
            renamed = re.sub(r"(^module\s+\w+?)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text, flags=re.M)
            target = out_dir / Path(path).name.replace("_RVT_", f"_{suffix}VT_")
            target.write_text(renamed)
            files.append(str(target.resolve()))
    return files
