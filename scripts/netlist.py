import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}          # pin bit name to net name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ranges = {}        # vector name to (msb, lsb)
        self.directions = {}    # port bit name to input, output or inout
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                result[module.name] = module
            elif word.startswith("`") or word == "timescale":
                continue
            else:
                raise NetlistError(f"expected a module, found {word!r}")
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.port_order.append(name)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in module.bits(name):
                    module.directions[bit] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"declaration of {name}: unexpected {separator!r}")

    def expression(self, module):
        """The nets of an expression, most significant bit first."""
        if self.peek() == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise NetlistError(f"concatenation: unexpected {separator!r}")
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target != source:
                module.aliases[target] = source

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"parameters on an instance of {cell} are not read")
        instance = Instance(self.take(), cell)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(nets) == 1:
                instance.pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    instance.pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width_text, rest = text.split("'", 1)
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    if base != "b":
        raise NetlistError(f"constant {text} is not binary")
    width = int(width_text) if width_text else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in digits]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text)).modules()


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files, by macro and pin."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Connectivity:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, modules, lef_directions):
        self.module = module
        self.drivers = {}
        self.loads = {}
        for port, direction in module.directions.items():
            net = module.canonical(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, port))
            else:
                self.loads.setdefault(net, []).append((None, port))
        for instance in module.instances:
            for pin, net in instance.pins.items():
                direction = pin_direction(instance.cell, pin, modules, lef_directions)
                net = module.canonical(net)
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def driver(self, net):
        drivers = self.drivers.get(self.module.canonical(net), [])
        if len(drivers) != 1:
            return None
        return drivers[0]


def pin_direction(cell, pin, modules, lef_directions):
    if cell in modules:
        direction = modules[cell].directions.get(pin)
    else:
        pins = lef_directions.get(cell)
        if pins is None:
            raise NetlistError(f"no LEF or netlist defines {cell}")
        direction = pins.get(pin, pins.get(pin.split("[")[0]))
    if direction is None:
        raise NetlistError(f"{cell} has no pin {pin}")
    return direction
