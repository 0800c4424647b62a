# Structural netlist reader

import re
from pathlib import Path

TOKEN = re.compile(
    r"\s*(?:"
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)(?=\s)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>\S))",
    re.S,
)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def net_key(name, index=None):
    """Name one bit: a bus bit as name[i], an escaped scalar with its backslash."""
    if index is not None:
        return f"{name}[{index}]"
    return name if SIMPLE.match(name) else "\\" + name


def plain(name):
    """Drop the escapes that layout databases put before brackets."""
    return name.replace("\\", "")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment" or kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
        yield kind, value, match.start()


def constant_bits(literal):
    width, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in (format(int(digit, 16), "04b") if digit not in "xz?" else digit * 4)]
    else:
        bits = list(format(int(digits), "b"))
    count = int(width) if width else len(bits)
    bits = (["0"] * count + bits)[-count:]
    return [f"1'b{bit}" for bit in bits]


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [net_key(name, i) for i in range(msb, lsb + step, step)]
        return [net_key(name)]

    def port_bits(self):
        for port in self.ports:
            for bit in self.bits(port):
                yield bit, self.directions.get(port)


class Parser:
    def __init__(self, text):
        self.text = text
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None, len(self.text))

    def take(self, expected=None):
        kind, value, start = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected '{expected}' at offset {start}, found '{value}'")
        self.position += 1
        return kind, value, start

    def number(self):
        return int(self.take()[1])

    def expression(self, module):
        """One connection, as bits most significant first."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [net_key(value, i) for i in range(high, low + step, step)]
            self.take("]")
            return [net_key(value, high)]
        return module.bits(value)

    def declaration(self, module, direction):
        span = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()[1]
            if span:
                module.ranges[name] = span
            if direction != "wire":
                module.directions[name] = direction
            if self.take()[1] == ";":
                return

    def instance(self, module, master, start):
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        end = self.take(";")[2] + 1
        instance = Instance(master, name, start, end)
        instance.pins = connections
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value, _ = self.take()
                if kind == "name" and value not in KEYWORDS:
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value, start = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module, value, start)
            else:
                raise ValueError(f"netlist: unexpected '{value}' at offset {start}")

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read_netlist(path):
    return Parser(Path(path).read_text()).modules()


class CellLibrary:
    """Pin directions and buffer, gate and latch functions of the kit's cells, read from its models."""

    def __init__(self, folder, pattern="asap7sc7p5t_*.v"):
        self.directions = {}
        self.functions = {}
        for path in sorted(Path(folder).glob(pattern)):
            text = path.read_text(errors="replace")
            for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)endmodule", text, re.S | re.M):
                base = CELL_SUFFIX.sub("", match.group(1))
                body = match.group(2)
                pins = {}
                for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                    for name in names.split(","):
                        pins[name.split()[-1]] = direction
                self.directions[base] = pins
                if re.search(r"^\s*not\s*\(\s*Y\s*,\s*A\s*\)", body, re.M):
                    self.functions[base] = "inverter"
                elif re.search(r"^\s*buf\s*\(\s*Y\s*,\s*A\s*\)", body, re.M):
                    self.functions[base] = "buffer"
                elif re.search(r"^\s*and\s*\(\s*Y\s*,\s*A\s*,\s*B\s*\)", body, re.M):
                    self.functions[base] = "and"
                elif "altos_latch" in body and pins.get("D") == "input" and pins.get("Q") == "output":
                    self.functions[base] = "latch"

    def base(self, master):
        return CELL_SUFFIX.sub("", master)

    def knows(self, master):
        return self.base(master) in self.directions

    def direction(self, master, pin):
        return self.directions[self.base(master)].get(pin)

    def function(self, master):
        return self.functions.get(self.base(master))
