# ----------------------------------------------------------------------------
# handoff_netlist.py
# Reader of flat gate netlists and cell LEF pins
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.S | re.X)

DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


class Module:
    """One module of a flat netlist: its ports bit by bit and its instances.

    A net bit is named as the layout names it, "bus[3]" or "name", with the
    backslash of an escaped name dropped. An instance pin holds its net bits
    from the most significant down, None standing for a constant.
    """

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self):
        """Every port bit with its direction, in declaration order."""
        bits = []
        for port in self.ports:
            if port not in self.directions:
                raise NetlistError(f"port {port} of {self.name} has no direction")
            for bit in self.expand(port):
                bits.append((bit, self.directions[port]))
        return bits

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def pin_index(self, name, position):
        """Index of the bit at a position, counted from the most significant."""
        msb, lsb = self.ranges[name]
        return msb - position if msb >= lsb else msb + position

    def bit_position(self, name, index):
        """Position of a bit index, counted from the most significant."""
        msb, lsb = self.ranges[name]
        return msb - index if msb >= lsb else index - msb


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: ends early")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def take_int(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.take_int()
        self.take(":")
        lsb = self.take_int()
        self.take("]")
        return msb, lsb

    def module(self, wanted=None):
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if wanted and module.name != wanted:
                continue
            self.header(module)
            self.body(module)
            return module
        raise NetlistError(f"{self.path}: no module {wanted or ''}".rstrip())

    def header(self, module):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in DIRECTIONS or word == "wire":
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        if self.peek() == "wire":
            self.take()
        bits = self.range_()
        while True:
            name = self.take()
            if bits:
                module.ranges[name] = bits
            if word in DIRECTIONS:
                module.directions[name] = word
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            width = int(value.split("'")[0] or 1) if "'" in value else 32
            return [None] * width
        if self.peek() == "[":
            self.take("[")
            first = self.take_int()
            if self.peek() == ":":
                self.take(":")
                last = self.take_int()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.expand(value)


def read_module(path, wanted=None):
    with open(path) as source:
        text = source.read()
    return Parser(text, path).module(wanted)


def read_lef_pins(paths):
    """Pin directions of every macro in some LEF files: {macro: {pin: dir}}."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = macros.setdefault(fields[1], {})
                elif fields[0] == "PIN" and macro is not None:
                    pin = fields[1]
                    macro[pin] = "inout"
                elif fields[0] == "DIRECTION" and pin is not None:
                    macro[pin] = fields[1].lower()
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return macros
