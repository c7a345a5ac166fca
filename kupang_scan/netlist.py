# Structural netlist reader

import gzip
import json
import re
from pathlib import Path

from .errors import InputError

CONST0 = "1'b0"
CONST1 = "1'b1"
FLOATING = "1'bz"

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*", re.DOTALL)
TOKEN = re.compile(r"""
    \\\S+
  | [A-Za-z_][\w$]*
  | \d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
  | \d+
  | "[^"]*"
  | \S""", re.VERBOSE)
DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "tri", "wand", "wor", "reg", "logic", "supply0", "supply1")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins

    def __repr__(self):
        return f"Instance({self.name!r}, {self.master!r})"


class Port:
    __slots__ = ("name", "direction", "msb", "lsb")

    def __init__(self, name, direction, msb=None, lsb=None):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb

    @property
    def bits(self):
        if self.msb is None:
            return [self.name]
        return [f"{self.name}[{index}]" for index in _range(self.msb, self.lsb)]


def _range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_names = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.supplies = {}


class Netlist:

    def __init__(self, top):
        self.top = top
        self.ports = []
        self.port_bits = {}
        self.instances = {}
        self._parent = {}
        self._pins_on = None
        self._ports_on = None

    # net aliases
    def find(self, net):
        parent = self._parent
        root = net
        while root in parent:
            root = parent[root]
        while net != root:
            following = parent[net]
            parent[net] = root
            net = following
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if _rank(second, self.port_bits) > _rank(first, self.port_bits):
            first, second = second, first
        self._parent[second] = first

    def finish(self):
        for instance in self.instances.values():
            pins = instance.pins
            for pin, net in pins.items():
                if net in self._parent:
                    pins[pin] = self.find(net)
        self._pins_on = None
        self._ports_on = None

    # connectivity
    def pins_on(self, net):
        if self._pins_on is None:
            table = {}
            for instance in self.instances.values():
                for pin, bit in instance.pins.items():
                    table.setdefault(bit, []).append((instance.name, pin))
            self._pins_on = table
        return self._pins_on.get(net, ())

    def net_of_port(self, bit):
        return self.find(bit)

    def ports_on(self, net):
        if self._ports_on is None:
            table = {}
            for bit, direction in self.port_bits.items():
                table.setdefault(self.find(bit), []).append((bit, direction))
            self._ports_on = table
        return self._ports_on.get(net, ())

    def constant(self, net):
        if net == CONST0:
            return 0
        if net == CONST1:
            return 1
        return None

    def match_instances(self, pattern):
        if "*" not in pattern:
            return [pattern] if pattern in self.instances else []
        regex = glob_regex(pattern)
        return [name for name in self.instances if regex.fullmatch(name)]


def _rank(net, ports):
    if net in (CONST0, CONST1):
        return 3
    if net == FLOATING:
        return 0
    if net in ports:
        return 2
    return 1


def glob_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


# tokens
def tokenize(text):
    return TOKEN.findall(COMMENTS.sub(" ", text))


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def error(self, message):
        near = " ".join(self.tokens[max(0, self.position - 4):self.position + 4])
        raise InputError(f"{self.source}: {message} near '{near}'")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return None

    def take(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        got = self.take()
        if got != token:
            self.error(f"expected '{token}', got '{got}'")

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not (token[0].isalpha() or token[0] == "_"):
            self.error(f"expected a name, got '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, got '{token}'")
        return int(token)

    def skip_balanced(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1

    # modules
    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token not in ("module", "macromodule"):
                if token == "primitive":
                    self._skip_to("endprimitive")
                    continue
                self.error(f"expected 'module', got '{token}'")
            module = self.module()
            found[module.name] = module
        return found

    def _skip_to(self, keyword):
        while self.take() != keyword:
            pass

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take()
            self.port_list(module)
        self.expect(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DIRECTIONS:
                self.declaration(module, self.take())
            elif token in NET_TYPES:
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                self.assignment(module)
            elif token in ("parameter", "localparam", "specparam", "defparam", "genvar"):
                self._skip_to(";")
            elif token == "specify":
                self._skip_to("endspecify")
            elif token is None:
                self.error("missing endmodule")
            else:
                self.instance(module)

    def port_list(self, module):
        if self.peek() == ")":
            self.take()
            return
        direction = None
        while True:
            token = self.peek()
            if token in DIRECTIONS:
                direction = self.take()
                if self.peek() in NET_TYPES:
                    self.take()
                width = self.range_if_any()
                name = self.name()
                module.port_names.append(name)
                module.ports[name] = direction
                module.ranges[name] = width
            else:
                name = self.name()
                module.port_names.append(name)
                if direction is not None:
                    module.ports[name] = direction
            token = self.take()
            if token == ")":
                return
            if token != ",":
                self.error(f"expected ',' or ')' in the port list, got '{token}'")

    def range_if_any(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = self.signed_number()
        self.expect(":")
        lsb = self.signed_number()
        self.expect("]")
        return (msb, lsb)

    def signed_number(self):
        if self.peek() == "-":
            self.take()
            return -self.number()
        return self.number()

    def declaration(self, module, direction):
        kind = None
        if direction is None:
            kind = self.take()
        elif self.peek() in NET_TYPES:
            self.take()
        if self.peek() in ("signed", "unsigned"):
            self.take()
        width = self.range_if_any()
        while True:
            name = self.name()
            if self.peek() == "[":
                self.error("arrays of nets are not supported")
            if direction is not None:
                module.ports[name] = direction
            if width is not None or name not in module.ranges:
                module.ranges[name] = width
            if kind in ("supply0", "supply1"):
                module.supplies[name] = CONST0 if kind == "supply0" else CONST1
            if self.peek() == "=":
                self.take()
                module.assigns.append((("net", name), self.expression()))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.error(f"expected ',' or ';' in a declaration, got '{token}'")

    def assignment(self, module):
        while True:
            left = self.expression()
            self.expect("=")
            right = self.expression()
            module.assigns.append((left, right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.error(f"expected ',' or ';' after an assignment, got '{token}'")

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        while True:
            name = self.name()
            if self.peek() == "[":
                self.error(f"instance arrays are not supported ({name})")
            self.expect("(")
            connections = {}
            ordered = []
            if self.peek() != ")":
                while True:
                    if self.peek() == ".":
                        self.take()
                        pin = self.name()
                        self.expect("(")
                        if self.peek() == ")":
                            connections[pin] = None
                        else:
                            connections[pin] = self.expression()
                        self.expect(")")
                    else:
                        ordered.append(self.expression())
                    token = self.take()
                    if token == ")":
                        break
                    if token != ",":
                        self.error(f"expected ',' or ')' in the connections of {name}, "
                                   f"got '{token}'")
            else:
                self.take()
            module.instances.append((name, master, connections, ordered))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.error(f"expected ';' after instance {name}, got '{token}'")

    # expressions, kept as trees and sized at elaboration
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            first = self.expression()
            if self.peek() == "{":
                if first[0] != "const":
                    self.error("replication count must be a constant")
                self.take()
                parts = [self.expression()]
                while self.peek() == ",":
                    self.take()
                    parts.append(self.expression())
                self.expect("}")
                self.expect("}")
                return ("repeat", _constant_value(first), ("concat", parts))
            parts = [first]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.expect("}")
            return ("concat", parts)
        if token is None:
            self.error("unexpected end of file")
        if token[0].isdigit() or token[0] == "'":
            self.take()
            return ("const", token)
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.signed_number()
            if self.peek() == ":":
                self.take()
                low = self.signed_number()
                self.expect("]")
                return ("slice", name, high, low)
            self.expect("]")
            return ("bit", name, high)
        return ("net", name)


def _constant_value(node):
    bits = _constant_bits(node[1])
    value = 0
    for bit in bits:
        value = value * 2 + (1 if bit == CONST1 else 0)
    return value


def _constant_bits(token):
    token = token.replace(" ", "").replace("_", "")
    if "'" not in token:
        width, base, digits = 32, "d", token
    else:
        size, rest = token.split("'", 1)
        width = int(size) if size else 32
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:]
    if base == "d":
        if digits.lower() in ("x", "z", "?"):
            return [FLOATING] * width
        value = int(digits)
        return [CONST1 if value >> shift & 1 else CONST0 for shift in range(width - 1, -1, -1)]
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit.lower() in "xz?":
            bits.extend([FLOATING] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend(CONST1 if value >> shift & 1 else CONST0
                        for shift in range(per_digit - 1, -1, -1))
    if len(bits) < width:
        bits = [CONST0] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


# elaboration
class Elaborator:
    def __init__(self, modules, netlist):
        self.modules = modules
        self.netlist = netlist

    def bits(self, node, ranges, prefix, rename):
        kind = node[0]
        if kind == "net":
            name = node[1]
            width = ranges.get(name)
            if width is None:
                return [self.local(name, prefix, rename)]
            return [self.local(f"{name}[{index}]", prefix, rename) for index in _range(*width)]
        if kind == "bit":
            return [self.local(f"{node[1]}[{node[2]}]", prefix, rename)]
        if kind == "slice":
            return [self.local(f"{node[1]}[{index}]", prefix, rename)
                    for index in _range(node[2], node[3])]
        if kind == "const":
            return _constant_bits(node[1])
        if kind == "concat":
            result = []
            for part in node[1]:
                result.extend(self.bits(part, ranges, prefix, rename))
            return result
        if kind == "repeat":
            return self.bits(node[2], ranges, prefix, rename) * node[1]
        raise AssertionError(kind)

    @staticmethod
    def local(name, prefix, rename):
        if rename is not None and name in rename:
            return rename[name]
        return prefix + name

    def elaborate(self, module, prefix, rename, depth=0):
        if depth > 64:
            raise InputError(f"module nesting too deep at {prefix}")
        netlist = self.netlist
        ranges = module.ranges
        for name, value in module.supplies.items():
            netlist.union(self.local(name, prefix, rename), value)
        for left, right in module.assigns:
            left_bits = self.bits(left, ranges, prefix, rename)
            right_bits = self.bits(right, ranges, prefix, rename)
            for target, source in zip(reversed(left_bits), reversed(right_bits)):
                netlist.union(target, source)
            for target in left_bits[:max(0, len(left_bits) - len(right_bits))]:
                netlist.union(target, CONST0)
        for name, master, connections, ordered in module.instances:
            full = prefix + name
            child = self.modules.get(master)
            if child is not None:
                self.elaborate_child(child, full, connections, ordered, ranges, prefix, rename,
                                     depth)
                continue
            if ordered:
                raise InputError(f"instance {full} of {master} connects pins by position")
            if full in netlist.instances:
                raise InputError(f"instance {full} is defined twice")
            pins = {}
            for pin, node in connections.items():
                if node is None:
                    continue
                bits = self.bits(node, ranges, prefix, rename)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = bit
            netlist.instances[full] = Instance(full, master, pins)

    def elaborate_child(self, child, full, connections, ordered, ranges, prefix, rename, depth):
        binding = {}
        if ordered:
            connections = dict(zip(child.port_names, ordered))
        for port, node in connections.items():
            if port not in child.ports:
                raise InputError(f"instance {full} of {child.name} has no port {port}")
            inner = Port(port, child.ports[port], *(child.ranges.get(port) or (None, None)))
            inner_bits = inner.bits
            if node is None:
                continue
            outer_bits = self.bits(node, ranges, prefix, rename)
            for inner_bit, outer_bit in zip(reversed(inner_bits), reversed(outer_bits)):
                binding[inner_bit] = outer_bit
        self.elaborate(child, full + "/", binding, depth + 1)
        for inner_bit, outer_bit in binding.items():
            self.netlist.union(full + "/" + inner_bit, outer_bit)


def read_verilog(paths, top=None):
    if isinstance(paths, (str, Path)):
        paths = [paths]
    modules = {}
    for path in paths:
        path = Path(path)
        try:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read netlist {path}: {error.strerror}") from None
        modules.update(Parser(tokenize(text), str(path)).modules())
    if not modules:
        raise InputError("the netlist holds no module")
    if top is None:
        used = {master for module in modules.values() for _, master, _, _ in module.instances}
        candidates = [name for name in modules if name not in used]
        if len(candidates) != 1:
            raise InputError(f"cannot tell the top module among {sorted(candidates)}; "
                             "give it by name")
        top = candidates[0]
    if top not in modules:
        raise InputError(f"the netlist has no module {top}")
    module = modules[top]
    netlist = Netlist(top)
    for name in module.port_names:
        if name not in module.ports:
            raise InputError(f"port {name} of {top} has no direction")
        width = module.ranges.get(name)
        port = Port(name, module.ports[name], *(width or (None, None)))
        netlist.ports.append(port)
        for bit in port.bits:
            netlist.port_bits[bit] = port.direction
    Elaborator(modules, netlist).elaborate(module, "", None)
    netlist.finish()
    return netlist


class CellRoles:

    KINDS = ("flop", "latch", "clock_gate", "buffer", "inverter", "other")

    def __init__(self, data, source="scan library"):
        if data.get("format") != "kupang-library 1":
            raise InputError(f"{source} is not a kupang-library 1 file")
        self.cells = data.get("cells") or {}
        self.lockup = data.get("lockup") or {}
        self.delay = list(data.get("delay") or [])
        self._outputs = {}
        for master, cell in self.cells.items():
            kind = cell.get("kind")
            if kind not in self.KINDS:
                raise InputError(f"{source}: cell {master} has unknown kind {kind!r}")
            needed = {"flop": ("clock", "data", "output"), "latch": ("enable", "data", "output"),
                      "clock_gate": ("clock", "enable", "test_enable", "output"),
                      "buffer": ("input", "output"), "inverter": ("input", "output")}.get(kind, ())
            for key in needed:
                if not cell.get(key):
                    raise InputError(f"{source}: cell {master} ({kind}) has no {key}")
            if kind != "other":
                self._outputs[master] = cell["output"]

    @classmethod
    def load(cls, path):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise InputError(f"cannot read scan library {path}: {error}") from None
        return cls(data, str(path))

    def kind(self, master):
        cell = self.cells.get(master)
        return cell["kind"] if cell else None

    def cell(self, master):
        return self.cells.get(master)

    def output(self, master):
        return self._outputs.get(master)

    def is_scan_flop(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell["kind"] == "flop" and cell.get("scan"))

    def one_input(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell["kind"] in ("buffer", "inverter"))


LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", re.MULTILINE | re.DOTALL)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", re.MULTILINE | re.DOTALL)
LEF_SUPPLY = re.compile(r"\bUSE\s+(POWER|GROUND)\b")
LEF_DIRECTION = re.compile(r"\bDIRECTION\s+(\w+)")


def read_lef_outputs(paths):
    """Output and inout pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}") from None
        for macro in LEF_MACRO.finditer(text):
            pins = []
            for pin in LEF_PIN.finditer(macro.group(2)):
                direction = LEF_DIRECTION.search(pin.group(2))
                if LEF_SUPPLY.search(pin.group(2)):
                    continue
                if direction and direction.group(1) in ("OUTPUT", "INOUT"):
                    pins.append(pin.group(1))
            outputs[macro.group(1)] = pins
    return outputs


class Patterns:

    def __init__(self, patterns):
        self.patterns = list(patterns)
        self._regexes = [glob_regex(pattern) for pattern in self.patterns]

    def match(self, name):
        return any(regex.fullmatch(name) for regex in self._regexes)

    def first(self, name):
        for pattern, regex in zip(self.patterns, self._regexes):
            if regex.fullmatch(name):
                return pattern
        return None
