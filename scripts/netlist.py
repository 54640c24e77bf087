# ============================================================================
# netlist.py : reader of flat structural Verilog netlists
# ============================================================================

import re
from pathlib import Path


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError("unreadable text at offset %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    if position != len(text):
        raise NetlistError("unreadable text at offset %d: %r" % (position, text[position:position + 40]))
    return tokens


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return list(format(value, "032b"))
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:]
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit.lower() in "xz?":
                bits.extend([digit.lower().replace("?", "z")] * per_digit)
            else:
                bits.extend(format(int(digit, 16), "0%db" % per_digit))
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("netlist ends early")
        if expected is not None and value != expected:
            raise NetlistError("expected '%s', found '%s' near token %d" % (expected, value, self.at))
        self.at += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def parse_range(self):
        self.take("[")
        high = self.take()
        self.take(":")
        low = self.take()
        self.take("]")
        return int(high), int(low)

    def parse_modules(self):
        modules = {}
        while self.peek()[0] is not None:
            value = self.take()
            if value == "module":
                module = self.parse_module()
                modules[module.name] = module
        return modules

    def parse_module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in DECLARATIONS or value in ("logic", "reg", "signed"):
                    continue
                if value == "[":
                    self.at -= 1
                    self.parse_range()
                    continue
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.parse_declaration(module)
            elif value == "assign":
                self.take()
                self.parse_assign(module)
            else:
                self.parse_instance(module)

    def parse_declaration(self, module):
        kind = self.take()
        width = None
        while self.peek()[1] in ("logic", "reg", "wire", "signed"):
            self.take()
        if self.peek()[1] == "[":
            width = self.parse_range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width is not None:
                module.ranges[name] = width
            value = self.take()
            if value == ";":
                return
            if value != ",":
                raise NetlistError("unexpected '%s' in a declaration of %s" % (value, name))

    def parse_assign(self, module):
        while True:
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            module.assigns.append((left, right))
            value = self.take()
            if value == ";":
                return
            if value != ",":
                raise NetlistError("unexpected '%s' in an assign" % value)

    def parse_instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError("instance arrays are not read: %s" % name)
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression()
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError("instance %s appears twice" % name)
        module.instances[name] = (cell, pins)

    def parse_expression(self):
        """A list of bit references, most significant first: ('net', name)
        or ('const', bit)."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression())
                value = self.take()
                if value == "}":
                    return bits
                if value != ",":
                    raise NetlistError("unexpected '%s' in a concatenation" % value)
        if kind == "number":
            return [("const", bit) for bit in constant_bits(self.take())]
        if kind != "name":
            raise NetlistError("unexpected '%s' in an expression" % value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [("net", "%s[%d]" % (name, index)) for index in range(high, low + step, step)]
            self.take("]")
            return [("net", "%s[%d]" % (name, high))]
        return [("ref", name)]


class Netlist:
    """A flat module with every connection reduced to single-bit nets."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        self.pins = {}
        self.cells = {}
        self.port_bits = {}
        self.constants = {}

        for name, (cell, pins) in module.instances.items():
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, bits in pins.items():
                expanded = self.expand(bits)
                if len(expanded) == 1:
                    self.pins[name][pin] = expanded[0]
                else:
                    for offset, bit in enumerate(reversed(expanded)):
                        self.pins[name]["%s[%d]" % (pin, offset)] = bit

        for left, right in module.assigns:
            left_bits = self.expand(left)
            right_bits = self.expand(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError("assign of %d bits to %d bits" % (len(right_bits), len(left_bits)))
            for target, source in zip(left_bits, right_bits):
                if source.startswith("'"):
                    self.constants[self.find(target)] = source[1:]
                else:
                    self.union(target, source)

        for port in module.ports:
            for bit in self.expand([("ref", port)]):
                self.port_bits[bit] = module.directions.get(port, "unknown")

        self.loads = {}
        for name, pins in self.pins.items():
            for pin, bit in pins.items():
                net = self.find(bit)
                pins[pin] = net
                self.loads.setdefault(net, []).append((name, pin))

    def expand(self, bits):
        result = []
        for kind, value in bits:
            if kind == "const":
                result.append("'" + value)
            elif kind == "net":
                result.append(value)
            elif value in self.module.ranges:
                high, low = self.module.ranges[value]
                step = -1 if high >= low else 1
                result.extend("%s[%d]" % (value, index) for index in range(high, low + step, step))
            else:
                result.append(value)
        return result

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        a, b = self.find(first), self.find(second)
        if a != b:
            self.parent[a] = b

    def net(self, bit):
        return self.find(bit)


def read_netlist(path, top=None):
    text = Path(path).read_text()
    modules = Parser(tokenize(text)).parse_modules()
    if not modules:
        raise NetlistError("%s holds no module" % path)
    if top is None:
        if len(modules) != 1:
            raise NetlistError("%s holds %d modules; name the top" % (path, len(modules)))
        top = next(iter(modules))
    if top not in modules:
        raise NetlistError("%s has no module %s" % (path, top))
    return Netlist(modules[top])
