# ============================================================================
# eco_cone.py : changed registers and their cones for a functional ECO
# ============================================================================

import gzip
import hashlib
import re
from pathlib import Path

from netlist import read_netlist

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock_gate_out_pin)\s*:\s*\"?([^\";]+)\"?\s*;")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|clock_gating_integrated_cell)\b")


class ConeError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------

def read_liberty(paths):
    """Pins, directions and output functions of every cell of the files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if SEQUENTIAL.match(line):
                    cell["sequential"] = True
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    cell["pins"].setdefault(pin, "input")
                    continue
                match = ATTRIBUTE.match(line)
                if match and pin is not None:
                    key, value = match.group(1), match.group(2).strip()
                    if key == "direction":
                        cell["pins"][pin] = value
                    elif key == "function":
                        cell["functions"][pin] = value
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        cell["compiled"] = {pin: compile_function(text, inputs)
                            for pin, text in cell["functions"].items()
                            if not cell["sequential"]}
    return cells


def compile_function(text, pins):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression):
        if name not in pins:
            raise ConeError("function %r names %s, which is no pin" % (text, name))
    arguments = ", ".join(pins)
    return eval("lambda %s: (%s) & MASK" % (arguments, expression), {"MASK": MASK}), pins


# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------

def variable(name):
    """A random but repeatable value for a free input of the logic."""
    bits = b""
    counter = 0
    while len(bits) * 8 < WIDTH:
        bits += hashlib.sha256(("%s/%d" % (name, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(bits[:WIDTH // 8], "little")


def register_name(instance):
    return instance.split("$")[0]


class Design:
    """A flat netlist with a signature on every net, registers and macro
    outputs taken as free inputs, and the scan enable held low."""

    def __init__(self, path, cells, held_low=("scan_en",), prefix="", top=None):
        self.netlist = read_netlist(path, top)
        self.cells = cells
        self.held_low = set(held_low)
        self.prefix = prefix
        self.driver = {}
        for instance, pins in self.netlist.pins.items():
            cell = self.cell(instance)
            for pin, net in pins.items():
                if cell["pins"].get(pin.split("[")[0]) == "output":
                    if net in self.driver:
                        raise ConeError("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (instance, pin)
        self.memo = {}

    def cell(self, instance):
        name = self.netlist.cells[instance]
        if name not in self.cells:
            raise ConeError("cell %s of %s has no Liberty view" % (name, instance))
        return self.cells[name]

    def is_register(self, instance):
        cell = self.cell(instance)
        return cell["sequential"] and "D" in cell["pins"] and "CLK" in cell["pins"]

    def registers(self):
        return {self.prefix + register_name(instance): instance for instance in self.netlist.pins if self.is_register(instance)}

    def signature(self, net):
        stack = [net]
        waiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, pending = self.evaluate(current)
            if pending:
                if current in waiting:
                    raise ConeError("combinational loop through net %s" % current)
                waiting.add(current)
                stack.extend(pending)
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def evaluate(self, net):
        if net in self.netlist.constants:
            return (MASK if self.netlist.constants[net] == "1" else 0), None
        if net.startswith("'"):
            return (MASK if net[-1] == "1" else 0), None
        if net not in self.driver:
            if self.netlist.port_bits.get(net) == "input":
                port = net.split("[")[0]
                return (0 if port in self.held_low and not self.prefix else variable("port:" + self.prefix + net)), None
            return 0, None
        instance, pin = self.driver[net]
        cell = self.cell(instance)
        if cell["sequential"]:
            if self.is_register(instance):
                state = variable("register:" + self.prefix + register_name(instance))
                function = cell["functions"].get(pin, "")
                return (~state & MASK if function.endswith("N") else state), None
            return variable("clock:" + self.prefix + instance + "/" + pin), None
        if pin not in cell["compiled"]:
            return variable("macro:" + self.prefix + instance + "/" + pin), None
        function, pins = cell["compiled"][pin]
        inputs = self.netlist.pins[instance]
        pending = [inputs[name] for name in pins if name in inputs and inputs[name] not in self.memo]
        if pending:
            return None, pending
        values = [self.memo[inputs[name]] if name in inputs else 0 for name in pins]
        return function(*values), None

    def signature_with(self, net, overrides, local=None):
        """Signature of a net with some gate input pins forced to values."""
        if local is None:
            local = {}
        if net in local:
            return local[net]
        driver = self.driver.get(net)
        if driver is None or self.cell(driver[0])["sequential"] or driver[1] not in self.cell(driver[0])["compiled"]:
            return self.signature(net)
        instance, pin = driver
        function, pins = self.cell(instance)["compiled"][pin]
        inputs = self.netlist.pins[instance]
        values = []
        for name in pins:
            if (instance, name) in overrides:
                values.append(overrides[(instance, name)])
            elif name in inputs:
                values.append(self.signature_with(inputs[name], overrides, local))
            else:
                values.append(0)
        local[net] = function(*values)
        return local[net]

    def fanout_nets(self, instance, limit=5000):
        """Nets that a gate's output reaches through logic, its own included."""
        nets, stack, seen = set(), [instance], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                raise ConeError("fan-out of %s is too large to follow" % instance)
            cell = self.cell(current)
            for pin, net in self.netlist.pins[current].items():
                if cell["pins"].get(pin.split("[")[0]) != "output":
                    continue
                nets.add(net)
                for load, load_pin in self.netlist.loads.get(net, []):
                    load_cell = self.cell(load)
                    if load_cell["pins"].get(load_pin.split("[")[0]) != "output" and load_cell["compiled"] \
                            and not load_cell["sequential"]:
                        stack.append(load)
        return nets

    def fanout_sinks(self, instance, limit=5000):
        """Register, clock gate, macro and port pins that a gate reaches
        through logic."""
        sinks, stack, seen = [], [instance], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                raise ConeError("fan-out of %s is too large to check" % instance)
            cell = self.cell(current)
            for pin, net in self.netlist.pins[current].items():
                if cell["pins"].get(pin.split("[")[0]) != "output":
                    continue
                if self.netlist.port_bits.get(net) == "output":
                    sinks.append(("port", net, net))
                for load, load_pin in self.netlist.loads.get(net, []):
                    load_cell = self.cell(load)
                    if load_cell["pins"].get(load_pin.split("[")[0]) == "output":
                        continue
                    if load_cell["sequential"] or not load_cell["compiled"]:
                        sinks.append(("pin", load, load_pin))
                    else:
                        stack.append(load)
        return sinks

    def next_state(self, instance):
        """Signature of the value that the register takes at a clock edge."""
        pins = self.netlist.pins[instance]
        if "SE" in pins and self.signature(pins["SE"]) != 0:
            raise ConeError("%s: scan enable is not held low" % instance)
        return self.signature(pins["D"])


# ---------------------------------------------------------------------------
# Changed registers and their cones
# ---------------------------------------------------------------------------

def changed_registers(base, patched):
    """Registers of the patched netlist that the base lacks or whose next
    state differs, with the clock gates and macro inputs that differ."""
    base_registers = base.registers()
    changed = []
    for name, instance in sorted(patched.registers().items()):
        if name not in base_registers:
            changed.append((name, instance, "new"))
        elif base.next_state(base_registers[name]) != patched.next_state(instance):
            changed.append((name, instance, "changed"))
    return changed


def net_index(design, skip):
    """Nets of the base by signature, constants and skipped nets left out."""
    index = {}
    for net in list(design.driver) + [bit for bit, kind in design.netlist.port_bits.items() if kind == "input"]:
        if net in skip:
            continue
        value = design.signature(net)
        if value in (0, MASK):
            continue
        index.setdefault(value, []).append(net)
    return index


def extract_cone(design, index, starts, new_outputs, usable=lambda net: True, met=None):
    """The design's logic between the base's nets and the start nets:
    gates, taps (net to base nets and polarity), the new registers' outputs
    that it reads, and the nets refused for lying on frozen layers. A base
    net is tapped only if usable() allows it; the same value is taken
    before its complement."""
    gates, taps, reads, refused = {}, {}, {}, {}
    stack = list(starts)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new_outputs:
            reads[net] = new_outputs[net]
            continue
        value = design.signature(net)
        if value in (0, MASK):
            taps[net] = ("1'b1" if value else "1'b0", False)
            continue
        if met is not None:
            met.update(index.get(value, []) + index.get(~value & MASK, []))
        same = [base for base in index.get(value, []) if usable(base)]
        inverse = [base for base in index.get(~value & MASK, []) if usable(base)]
        if same:
            taps[net] = (same, False)
            continue
        if inverse:
            taps[net] = (inverse, True)
            continue
        if value in index or (~value & MASK) in index:
            refused[net] = index.get(value, []) + index.get(~value & MASK, [])
        if net not in design.driver:
            raise ConeError("net %s has no driver and no usable match in the base" % net)
        instance, pin = design.driver[net]
        cell = design.cell(instance)
        if cell["sequential"]:
            raise ConeError("register output %s of %s has no usable match in the base (refused: %s)" % (
                net, instance, " ".join(refused.get(net, [])) or "none"))
        gates[instance] = design.netlist.cells[instance]
        for name, direction in cell["pins"].items():
            if direction == "input" and name in design.netlist.pins[instance]:
                stack.append(design.netlist.pins[instance][name])
    return gates, taps, reads, refused


def new_register_outputs(design, names):
    """Output nets of the design's registers that the base lacks."""
    outputs = {}
    for name, instance in design.registers().items():
        if name in names:
            for pin, net in design.netlist.pins[instance].items():
                if design.cell(instance)["pins"].get(pin) == "output":
                    outputs[net] = (name, pin)
    return outputs


# ---------------------------------------------------------------------------
# Rectification: a base gate's input given a new function
# ---------------------------------------------------------------------------

def rectify(base, patched, module, changed, depth=3):
    """For each changed register, a base gate input in its D cone that,
    driven by an output of the patched module, gives the patched next
    state, with every other sink of that gate unchanged. Inputs nearer the
    registers that feed the cone come first, so the most base logic stays."""
    points = {}
    for net in module.netlist.port_bits:
        if module.netlist.port_bits[net] == "output":
            value = module.signature(net)
            if value not in (0, MASK):
                points.setdefault(value, (net, False))
                points.setdefault(~value & MASK, (net, True))
    found = {}
    base_registers = base.registers()
    patched_registers = patched.registers()
    for name, instance, kind in changed:
        if kind != "changed":
            continue
        target = patched.next_state(instance)
        base_instance = base_registers[name]
        d_net = base.netlist.pins[base_instance]["D"]
        layers, frontier, seen = [], [d_net], set()
        for level in range(depth):
            pins = []
            next_frontier = []
            for net in frontier:
                driver = base.driver.get(net)
                if driver is None or driver[0] in seen:
                    continue
                gate = driver[0]
                cell = base.cell(gate)
                if cell["sequential"] or not cell["compiled"]:
                    continue
                seen.add(gate)
                for pin, direction in cell["pins"].items():
                    if direction == "input" and pin in base.netlist.pins[gate]:
                        pins.append((gate, pin))
                        next_frontier.append(base.netlist.pins[gate][pin])
            layers.append(pins)
            frontier = next_frontier
        # An input that takes the module's output as it is comes first, since
        # an inverted one costs an inverter on x1 spares; then the deepest
        matches = []
        for level, pins in enumerate(layers):
            for gate, pin in sorted(pins):
                low = base.signature_with(d_net, {(gate, pin): 0})
                high = base.signature_with(d_net, {(gate, pin): MASK})
                care = low ^ high
                if (target ^ low) & ~care & MASK:
                    continue
                wanted = ~(target ^ high) & care & MASK
                for value, (point, inverted) in sorted(points.items(), key=lambda item: item[1]):
                    if value & care == wanted and fanout_unchanged(base, patched, patched_registers, gate, pin, value):
                        matches.append((inverted, -level, gate, pin, point))
        choice = min(matches)[2:] + (min(matches)[0],) if matches else None
        if choice is None:
            raise ConeError("no input of the D cone of %s (depth %d) takes an output of the patched module" % (name, depth))
        found[name] = choice
    return found


def fanout_unchanged(base, patched, patched_registers, gate, pin, value):
    local = {}
    overrides = {(gate, pin): value}
    for kind, instance, sink_pin in base.fanout_sinks(gate):
        if kind == "port":
            wanted = patched.signature(instance)
            net = instance
        else:
            net = base.netlist.pins[instance][sink_pin]
            if base.is_register(instance) and sink_pin == "D":
                name = base.prefix + register_name(instance)
                if name not in patched_registers:
                    return False
                wanted = patched.next_state(patched_registers[name])
            elif base.is_register(instance):
                continue
            else:
                if instance not in patched.netlist.pins or sink_pin not in patched.netlist.pins[instance]:
                    return False
                wanted = patched.signature(patched.netlist.pins[instance][sink_pin])
        if base.signature_with(net, overrides, local) != wanted:
            return False
    return True


# ---------------------------------------------------------------------------
# The cone as logic for mapping
# ---------------------------------------------------------------------------

def verilog_name(net):
    return "\\" + net + " " if re.search(r"[^A-Za-z0-9_]", net) else net


def cone_verilog(design, gates, taps, reads, outputs, module="eco_logic"):
    """The cone as assignments: taps and new registers' outputs in, the
    outputs (port, net, inverted) out. Inverted taps come in as the base
    net and are inverted here."""
    inputs = ["tap_%d" % index for index in range(len(taps))]
    tap_names = dict(zip(sorted(taps), inputs))
    read_names = {net: "reg_%d" % index for index, net in enumerate(sorted(reads))}
    lines = ["module %s (" % module]
    ports = ["  input  wire %s" % name for name in inputs] + \
            ["  input  wire %s" % name for name in read_names.values()] + \
            ["  output wire %s" % port for port, _, _ in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    local = {}
    for net in sorted(taps):
        local[net] = "n_%d" % len(local)
        base, inverted = taps[net]
        source = base if isinstance(base, str) else tap_names[net]
        lines.append("  wire %s = %s%s;" % (local[net], "~" if inverted else "", source))
    for net, name in read_names.items():
        local[net] = "n_%d" % len(local)
        lines.append("  wire %s = %s;" % (local[net], name))
    for instance in sorted(gates):
        for pin in design.cell(instance)["functions"]:
            net = design.netlist.pins[instance].get(pin)
            if net is not None:
                local.setdefault(net, "n_%d" % len(local))
    for instance in sorted(gates):
        cell = design.cell(instance)
        pins = design.netlist.pins[instance]
        for pin, text in cell["functions"].items():
            if pin not in pins:
                continue
            expression = text
            for name in sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)), key=len, reverse=True):
                expression = re.sub(r"\b%s\b" % name, local[pins[name]], expression)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append("  wire %s = %s;" % (local[pins[pin]], expression))
    for port, net, inverted in outputs:
        lines.append("  assign %s = %s%s;" % (port, "~" if inverted else "", local[net]))
    lines.append("endmodule")
    return "\n".join(lines) + "\n", tap_names, read_names
