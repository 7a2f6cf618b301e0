#!/usr/bin/env python3
# ============================================================================
# clock_gate_share.py    Share of flip-flops clocked through a clock gate
# ============================================================================
#
# Usage: scripts/clock_gate_share.py NETLIST..

import argparse
import re
import sys

# ============================================================================
# Cells
# ============================================================================

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
# Spare flip-flops hold no state of the design until a fix takes them, so
# they are counted apart
SPARE_FLOP = re.compile(r"(^|[/.])spare_g\d+_dff_\d+$")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# The wrapper counts as a gate where a netlist keeps it as a black box
WRAPPER = re.compile(r"^clock_gate(\$\d+)?$")
WRAPPER_OUTPUT = "gated_clk"


class NetlistError(Exception):
    pass


# ============================================================================
# Tokens
# ============================================================================

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;.:=\#])
  | (?P<other>\S)
""", re.X)

DIRECTIVE = re.compile(r"^[ \t]*`(\w+).*$", re.M)
ALLOWED_DIRECTIVES = {"timescale", "default_nettype", "celldefine", "endcelldefine"}


class Tokens:
    def __init__(self, text):
        self.text = text
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                raise NetlistError(f"line {self.line(match.start())}: unexpected '{match.group()}'")
            value = match.group(kind)
            if kind == "escaped":
                kind = "name"
            self.items.append((kind, value, match.start()))
        self.position = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def where(self):
        if self.position < len(self.items):
            return f"line {self.line(self.items[self.position][2])}"
        return "end of file"

    def peek(self, ahead=0):
        index = self.position + ahead
        if index < len(self.items):
            return self.items[index][1]
        return None

    def peek_kind(self):
        if self.position < len(self.items):
            return self.items[self.position][0]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"end of file, expected {expected or 'more'}")
        kind, value, _ = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where()}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def take_name(self):
        kind = self.peek_kind()
        if kind != "name":
            raise NetlistError(f"{self.where()}: expected a name, found '{self.peek()}'")
        return self.take()

    def take_integer(self):
        if self.peek_kind() != "number" or not self.peek().isdigit():
            raise NetlistError(f"{self.where()}: expected an integer, found '{self.peek()}'")
        return int(self.take())

    def skip_group(self):
        depth = 0
        while True:
            value = self.take(None)
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return


def strip_text(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    for match in DIRECTIVE.finditer(text):
        if match.group(1) not in ALLOWED_DIRECTIVES:
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: directive `{match.group(1)} is not read")
    return DIRECTIVE.sub("", text)


# ============================================================================
# Modules
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        high, low = span
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def parse_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.take("[")
    high = tokens.take_integer()
    tokens.take(":")
    low = tokens.take_integer()
    tokens.take("]")
    return (high, low)


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width = 32
        value = int(text)
        return [("constant", (value >> shift) & 1) for shift in range(width - 1, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return [("constant", "x")] * width
    value = int(digits, base)
    return [("constant", (value >> shift) & 1) for shift in range(width - 1, -1, -1)]


def parse_expression(tokens, module):
    """Bits of an expression, most significant first."""
    if tokens.peek() == "{":
        tokens.take("{")
        if tokens.peek_kind() == "number" and tokens.peek(1) == "{":
            count = int(tokens.take())
            tokens.take("{")
            inner = []
            while True:
                inner += parse_expression(tokens, module)
                if tokens.peek() == ",":
                    tokens.take(",")
                    continue
                break
            tokens.take("}")
            tokens.take("}")
            return inner * count
        bits = []
        while True:
            bits += parse_expression(tokens, module)
            if tokens.peek() == ",":
                tokens.take(",")
                continue
            break
        tokens.take("}")
        return bits
    if tokens.peek_kind() == "number":
        return constant_bits(tokens.take())
    name = tokens.take_name()
    if tokens.peek() == "[":
        tokens.take("[")
        high = tokens.take_integer()
        if tokens.peek() == ":":
            tokens.take(":")
            low = tokens.take_integer()
            tokens.take("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        tokens.take("]")
        return [(name, high)]
    return module.bits(name)


def parse_declaration(tokens, module, keyword):
    while tokens.peek() in ("wire", "reg", "logic", "signed", "unsigned"):
        tokens.take()
    span = parse_range(tokens)
    names = []
    while True:
        name = tokens.take_name()
        names.append(name)
        if span is not None:
            module.ranges[name] = span
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        if tokens.peek() == "=":
            tokens.take("=")
            right = parse_expression(tokens, module)
            module.assigns.append((module.bits(name), right))
        if tokens.peek() == ",":
            tokens.take(",")
            continue
        break
    return names


def parse_instance(tokens, module, master):
    if tokens.peek() == "#":
        tokens.take("#")
        tokens.skip_group()
    while True:
        name = tokens.take_name()
        if tokens.peek() == "[":
            raise NetlistError(f"{tokens.where()}: instance arrays are not read ({name})")
        tokens.take("(")
        named = {}
        ordered = []
        if tokens.peek() != ")":
            while True:
                if tokens.peek() == ".":
                    tokens.take(".")
                    pin = tokens.take_name()
                    tokens.take("(")
                    bits = [] if tokens.peek() == ")" else parse_expression(tokens, module)
                    tokens.take(")")
                    named[pin] = bits
                else:
                    ordered.append(parse_expression(tokens, module))
                if tokens.peek() == ",":
                    tokens.take(",")
                    continue
                break
        tokens.take(")")
        if named and ordered:
            raise NetlistError(f"{tokens.where()}: {name} mixes named and ordered pins")
        module.instances.append((master, name, named, ordered))
        if tokens.peek() == ",":
            tokens.take(",")
            continue
        break
    tokens.take(";")


def parse_module(tokens):
    tokens.take("module")
    module = Module(tokens.take_name())
    if tokens.peek() == "#":
        tokens.take("#")
        tokens.skip_group()
    if tokens.peek() == "(":
        tokens.take("(")
        while tokens.peek() != ")":
            if tokens.peek() in ("input", "output", "inout"):
                keyword = tokens.take()
                module.port_order += parse_declaration_list(tokens, module, keyword)
            else:
                module.port_order.append(tokens.take_name())
                if tokens.peek() == ",":
                    tokens.take(",")
        tokens.take(")")
    tokens.take(";")

    while True:
        word = tokens.peek()
        if word is None:
            raise NetlistError(f"module {module.name} has no endmodule")
        if word == "endmodule":
            tokens.take()
            return module
        if word in ("input", "output", "inout", "wire", "reg", "logic", "tri",
                    "supply0", "supply1", "wand", "wor"):
            tokens.take()
            parse_declaration(tokens, module, word)
            tokens.take(";")
        elif word in ("parameter", "localparam", "defparam"):
            while tokens.take() != ";":
                pass
        elif word == "assign":
            tokens.take()
            while True:
                left = parse_expression(tokens, module)
                tokens.take("=")
                right = parse_expression(tokens, module)
                module.assigns.append((left, right))
                if tokens.peek() == ",":
                    tokens.take(",")
                    continue
                break
            tokens.take(";")
        elif tokens.peek_kind() == "name" and tokens.peek(1) not in ("=", ";", ",", "(", ".", "["):
            master = tokens.take()
            parse_instance(tokens, module, master)
        else:
            raise NetlistError(f"{tokens.where()}: statement '{word}' in {module.name} is not read")


def parse_declaration_list(tokens, module, keyword):
    """ANSI port declarations, up to the next direction keyword or the list's end."""
    names = []
    while True:
        while tokens.peek() in ("wire", "reg", "logic", "signed", "unsigned"):
            tokens.take()
        span = parse_range(tokens)
        name = tokens.take_name()
        names.append(name)
        module.directions[name] = keyword
        if span is not None:
            module.ranges[name] = span
        if tokens.peek() == ",":
            tokens.take(",")
            if tokens.peek() in ("input", "output", "inout"):
                return names
            continue
        return names


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = Tokens(strip_text(text))
    modules = {}
    while tokens.peek() is not None:
        if tokens.peek() != "module":
            raise NetlistError(f"{tokens.where()}: '{tokens.peek()}' outside a module")
        module = parse_module(tokens)
        if module.name in modules:
            raise NetlistError(f"module {module.name} is defined twice")
        modules[module.name] = module
    if not modules:
        raise NetlistError("no module")
    return modules


# ============================================================================
# Elaboration
# ============================================================================

class Nets:
    def __init__(self):
        self.parent = []

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.nets = Nets()
        self.constants = {value: self.nets.new() for value in (0, 1, "x")}
        self.cells = []
        self.inputs = set()
        top_module = modules[top]
        binding = {}
        for name in top_module.port_order:
            for bit in top_module.bits(name):
                binding[bit] = self.nets.new()
                if top_module.directions.get(name) == "input":
                    self.inputs.add(binding[bit])
        missing = [name for name in top_module.port_order if name not in top_module.directions]
        if missing:
            raise NetlistError(f"ports of {top} without a direction: {', '.join(missing[:5])}")
        self.elaborate(top_module, "", binding, [top])

    def elaborate(self, module, path, binding, stack):
        local = dict(binding)

        def net_of(bit):
            if bit[0] == "constant":
                return self.constants[bit[1]]
            if bit not in local:
                local[bit] = self.nets.new()
            return local[bit]

        for left, right in module.assigns:
            if len(left) != len(right):
                right = ([("constant", 0)] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                self.nets.join(net_of(source), net_of(target))

        for master, name, named, ordered in module.instances:
            child = self.modules.get(master)
            if child is None:
                pins = dict(named)
                if ordered:
                    raise NetlistError(f"{path}{name} of {master} has ordered pins and no definition")
                self.cells.append((master, path + name, {pin: [net_of(bit) for bit in bits]
                                                         for pin, bits in pins.items()}))
                continue
            if master in stack:
                raise NetlistError(f"module {master} instantiates itself")
            if ordered:
                if len(ordered) > len(child.port_order):
                    raise NetlistError(f"{path}{name} has more pins than {master}")
                named = dict(zip(child.port_order, ordered))
            child_binding = {}
            for pin, bits in named.items():
                if pin not in child.directions:
                    raise NetlistError(f"{path}{name}: {master} has no port {pin}")
                port_bits = child.bits(pin)
                if bits and len(bits) != len(port_bits):
                    raise NetlistError(f"{path}{name}.{pin}: {len(bits)} bits on a "
                                       f"{len(port_bits)}-bit port")
                for port_bit, bit in zip(port_bits, bits):
                    child_binding[port_bit] = net_of(bit)
            self.elaborate(child, f"{path}{name}/", child_binding, stack + [master])


# ============================================================================
# Clock sources
# ============================================================================

def measure(design):
    find = design.nets.find
    drivers = {}
    inputs = {}

    def add_driver(net, driver):
        drivers.setdefault(find(net), []).append(driver)

    for net in design.inputs:
        add_driver(net, ("port", None))
    for value, net in design.constants.items():
        add_driver(net, ("constant", value))

    flops = []
    gates = 0
    spares = 0
    for master, name, pins in design.cells:
        kit = KIT_CELL.search(master) is not None
        if kit and GATE.match(master):
            gates += 1
        if WRAPPER.match(master):
            gates += 1
            for net in pins.get(WRAPPER_OUTPUT, []):
                add_driver(net, ("gate", name))
            continue
        if not kit:
            continue
        for pin, nets in pins.items():
            if pin not in KIT_OUTPUTS:
                continue
            for net in nets:
                if GATE.match(master) and pin == "GCLK":
                    add_driver(net, ("gate", name))
                elif REPEATER.match(master) and pin == "Y":
                    if len(pins.get("A", [])) != 1:
                        raise NetlistError(f"{name} ({master}) has no input A")
                    add_driver(net, ("repeater", pins["A"][0]))
                else:
                    add_driver(net, ("cell", f"{name} ({master})"))
        if FLOP.match(master) and SPARE_FLOP.search(name):
            spares += 1
            continue
        if FLOP.match(master):
            clock = pins.get("CLK", [])
            if len(clock) != 1:
                raise NetlistError(f"flop {name} ({master}) has no connected CLK pin")
            flops.append((name, clock[0]))

    sources = {}

    def source_of(net, flop):
        seen = []
        net = find(net)
        while net not in sources:
            if net in seen:
                raise NetlistError(f"the clock of {flop} runs in a loop")
            seen.append(net)
            found = drivers.get(net, [])
            if not found:
                raise NetlistError(f"the clock of {flop} has no driver")
            if len(found) > 1:
                raise NetlistError(f"the clock of {flop} has {len(found)} drivers")
            kind, detail = found[0]
            if kind == "repeater":
                net = find(detail)
                continue
            sources[net] = "gated" if kind == "gate" else ("port" if kind == "port" else "other")
            break
        result = sources[net]
        for passed in seen:
            sources[passed] = result
        return result

    counts = {"gated": 0, "port": 0, "other": 0}
    for name, clock in flops:
        counts[source_of(clock, name)] += 1
    return len(flops), counts, gates, spares


# ============================================================================
# Report
# ============================================================================

def top_of(modules, path, wanted):
    used = {master for module in modules.values() for master, _, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"no module {wanted}")
        return wanted
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules ({', '.join(tops[:4])}); name one with --top")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", help="top module, where a netlist holds several")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    failures = 0
    levels = {}
    for path in arguments.netlists:
        try:
            modules = parse_netlist(path)
            top = top_of(modules, path, arguments.top)
            design = Design(modules, top)
            registers, counts, gates, spares = measure(design)
            if registers == 0:
                raise NetlistError("no flip-flop")
        except (OSError, NetlistError, RecursionError) as error:
            print(f"CLOCK-GATE-SHARE netlist {path} ERROR {error}")
            failures += 1
            continue
        blocks = {}
        for master, _, _ in design.cells:
            if master not in modules and not KIT_CELL.search(master):
                blocks[master] = blocks.get(master, 0) + 1
        levels[top] = (registers, counts["gated"], gates, blocks)
        share = 100.0 * counts["gated"] / registers
        print(f"CLOCK-GATE-SHARE level {top} registers {registers} gated {counts['gated']} "
              f"share {share:.2f} gates {gates} port {counts['port']} other {counts['other']} "
              f"spares {spares} netlist {path}")

    # A top that places other given levels also gets a figure for the whole block
    for top, (registers, gated, gates, blocks) in levels.items():
        placed = {master: count for master, count in blocks.items() if master in levels}
        if not placed:
            continue
        for master, count in placed.items():
            registers += count * levels[master][0]
            gated += count * levels[master][1]
            gates += count * levels[master][2]
        share = 100.0 * gated / registers
        parts = ",".join(f"{master}x{count}" for master, count in sorted(placed.items()))
        print(f"CLOCK-GATE-SHARE block {top} registers {registers} gated {gated} "
              f"share {share:.2f} gates {gates} levels {parts}")

    if failures:
        print(f"clock_gate_share: {failures} of {len(arguments.netlists)} netlists cannot be measured")
        return 1
    print(f"clock_gate_share: {len(arguments.netlists)} netlists measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
