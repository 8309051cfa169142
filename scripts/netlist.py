"""Reader for the structural Verilog that Yosys and OpenROAD write."""

import re

TOKEN = re.compile(
    r"\\\S+"                                   # escaped identifier
    r"|//[^\n]*|/\*.*?\*/"                     # comments
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"  # sized constant
    r"|[A-Za-z_$][\w$]*"
    r"|\d+"
    r"|\S",
    re.S,
)

# Output pins of kit cells and SRAM macros; every other pin is an input
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

NET_KINDS = {"wire", "reg", "logic", "tri"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins        # {pin: [bit, ...]}, most significant bit first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}        # vector nets and ports: (msb, lsb)
        self.instances = []
        self.assigns = []       # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def width(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            return abs(msb - lsb) + 1
        return 1


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b")))
    elif base == "o":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b")))
    else:
        bits = list(format(int(digits), "b"))
    bits = [b.replace("?", "z") for b in bits]
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [pad] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Parser:
    def __init__(self, text):
        text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        return self.take()

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                modules[module.name] = module
            else:
                raise NetlistError(f"unexpected '{token}' outside a module")
        return modules

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameterized modules are not read")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    if self.peek() in NET_KINDS:
                        self.take()
                    width = self.range() if self.peek() == "[" else None
                    port = self.name()
                    module.direction[port] = direction
                    if width:
                        module.ranges[port] = width
                    module.ports.append(port)
                elif token != ",":
                    port = token
                    module.ports.append(port)
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            elif token in ("parameter", "localparam", "defparam"):
                self.skip_statement()
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        if self.peek() in NET_KINDS:
            self.take()
        if self.peek() == "signed":
            self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            token = self.take()
            if token == ";":
                return
            if token == "=":
                raise NetlistError(f"{module.name}: net declaration assignment to {name} is not read")
            if token != ",":
                raise NetlistError(f"{module.name}: unexpected '{token}' in a declaration")

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{module.name}: unexpected '{token}' in a concatenation")
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            else:
                lsb = msb
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(name)

    def assign(self, module):
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            if len(lhs) != len(rhs):
                rhs = (["0"] * len(lhs) + rhs)[-len(lhs):]
            module.assigns.append((lhs, rhs))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{module.name}: unexpected '{token}' in an assign")

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters on instance of {cell} are not read")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{module.name}/{name}: connections by order are not read")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read()).modules()
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def read_ports(path, top):
    """Ports of one module, from its header and port declarations only."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise NetlistError(f"{path}: no module {top}")
    parser = Parser(text[start.start():text.find("endmodule", start.start())])
    parser.take("module")
    module = Module(parser.name())
    parser.take("(")
    while parser.peek() != ")":
        token = parser.take()
        if token != ",":
            module.ports.append(token)
    parser.take(")")
    parser.take(";")
    while parser.peek() in ("input", "output", "inout", "wire", "reg"):
        parser.declaration(module, parser.take())
    if any(port not in module.direction for port in module.ports):
        raise NetlistError(f"{path}: {top} declares its ports in its header, which is not read")
    return module
