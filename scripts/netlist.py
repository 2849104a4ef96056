import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`(timescale|celldefine|endcelldefine|default_nettype)\b[^\n]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute", "directive"):
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


def constant_bits(text):
    size, _, rest = text.partition("'")
    if not rest:
        value = int(text)
        width = max(value.bit_length(), 1)
        return [f"const{(value >> i) & 1}" for i in reversed(range(width))]
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    bits = []
    if base in "boh":
        step = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xz?":
                bits.extend(["constx"] * step)
            else:
                value = int(digit, 16)
                bits.extend(f"const{(value >> i) & 1}" for i in reversed(range(step)))
    else:
        value = int(digits)
        bits = [f"const{(value >> i) & 1}" for i in reversed(range(max(value.bit_length(), 1)))]
    width = int(size) if size else len(bits)
    if len(bits) < width:
        fill = "constx" if bits and bits[0] == "constx" else "const0"
        bits = [fill] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.direction = {}      # port name -> input, output, inout
        self.range = {}          # bus name -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [bits, msb first]})
        self.assigns = []        # (left bit, right bit)

    def bits(self, name):
        """The bits of a declared signal, most significant first."""
        if name in self.range:
            msb, lsb = self.range[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return (None, None, self.items[-1][2] if self.items else 0)
        return self.items[self.index]

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}:{item[2]}: expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            self.index -= 1
            self.fail(f"expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number" or "'" in value:
            self.index -= 1
            self.fail(f"expected an index, found {value!r}")
        return int(value)

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            kind, value, _ = self.take()
            if value == "module":
                module = self.module()
                result[module.name] = module
            else:
                self.index -= 1
                self.fail(f"expected a module, found {value!r}")
        return result

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.take()
            self.skip_parentheses()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.fail("ANSI port declarations are not read")
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"unexpected {value!r}")

    def declaration(self, module):
        kind = self.take()[1]
        bus = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.identifier()
            if bus is not None:
                module.range[name] = bus
            if kind in DIRECTIONS:
                module.direction[name] = kind
            value = self.take()[1]
            if value == ";":
                return
            if value != ",":
                self.index -= 1
                self.fail(f"unexpected {value!r} in a declaration")

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                value = self.take()[1]
                if value == "}":
                    return bits
                if value != ",":
                    self.index -= 1
                    self.fail(f"unexpected {value!r} in a concatenation")
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.integer()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assignment of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.take()
            self.skip_parentheses()
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name}: connections by order are not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read(paths):
    """Every module of the given files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokens(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


MODEL_MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(.*?^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)
MODEL_RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def pin_directions(paths):
    """Pins of every module in simulation models, by module: each pin's
    direction and range (None for a single bit)."""
    result = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODEL_MODULE.finditer(text):
            pins = result.setdefault(match.group(1), {})
            for port in MODEL_PORT.finditer(match.group(0)):
                bus = MODEL_RANGE.search(port.group(2))
                bus = (int(bus.group(1)), int(bus.group(2))) if bus else None
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", port.group(2))
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = (port.group(1), bus)
    return result


def module_pins(module):
    """The same description of a netlist module's own ports."""
    return {port: (module.direction[port], module.range.get(port)) for port in module.ports}


class Nets:
    """Connectivity of one module, with assignments merged into one net."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.module = module

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            # constants stay the root so that a tied net reads as one
            if first.startswith("const"):
                self.parent[second] = first
            else:
                self.parent[first] = second

    def connect(self, directions):
        """Sorts every instance pin into loads and drivers of its net.
        directions maps a master to its pin directions."""
        for master, name, pins in self.module.instances:
            if master not in directions:
                raise NetlistError(f"{self.module.name}: no pin directions for {master} ({name})")
            for pin, bits in pins.items():
                if pin not in directions[master]:
                    raise NetlistError(f"{self.module.name}: {master} has no pin {pin} ({name})")
                direction, bus = directions[master][pin]
                if not bits:
                    continue
                if bus is None:
                    if len(bits) > 1:
                        raise NetlistError(f"{self.module.name}: {len(bits)} bits on {name}.{pin}")
                    keys = [pin]
                else:
                    msb, lsb = bus
                    step = -1 if msb >= lsb else 1
                    keys = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
                    if len(bits) != len(keys):
                        raise NetlistError(f"{self.module.name}: {len(bits)} bits on {name}.{pin}[{msb}:{lsb}]")
                table = self.drivers if direction == "output" else self.loads
                for key, bit in zip(keys, bits):
                    table.setdefault(self.find(bit), []).append((name, master, key))
