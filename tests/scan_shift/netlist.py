import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.VERBOSE)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    """Comments and attributes as blanks, keeping the line numbers."""
    def blank(match):
        return " " + "\n" * match.group(0).count("\n")
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
        else:
            if kind == "escaped" and SIMPLE_NAME.match(value[1:]):
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0', '1', 'x' or 'z'."""
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])(.+)$", text)
    if not match:
        value = int(text)
        return [c for c in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = list(format(int(digits), "b"))
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [("z" if digit == "?" else digit)] * step
            else:
                bits += list(format(int(digit, 16), f"0{step}b"))
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [pad] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Instance:
    __slots__ = ("cell", "name", "pins", "line")

    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.pins = {}       # pin name -> list of bit nets, most significant first
        self.line = line


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}      # port name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.vectors = {}    # declared name -> (msb, lsb)
        self.wires = []      # (name, bounds or None) in declaration order
        self.instances = []
        self.assigns = []    # (target bit, source bit)

    def bits_of(self, name):
        """Bit nets of a whole declared name, most significant first."""
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}:{token[2]}: expected {value!r}, found {token[1]!r}")
        if kind is not None and token[0] not in kind:
            raise NetlistError(f"{self.path}:{token[2]}: expected a name, found {token[1]!r}")
        self.index += 1
        return token

    def error(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def range_(self):
        self.take("[")
        msb = int(self.take(kind=("number",))[1])
        self.take(":")
        lsb = int(self.take(kind=("number",))[1])
        self.take("]")
        return msb, lsb

    def net_expression(self, module):
        """A net reference, constant or concatenation as bit nets, most significant first."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.net_expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return ["1'b" + b for b in constant_bits(value)]
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take(kind=("number",))[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take(kind=("number",))[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{i}]" for i in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits_of(value)
        self.error(f"cannot read a connection at {value!r}")

    def module(self):
        self.take("module")
        name = self.take(kind=("name", "escaped"))[1]
        module = Module(name, self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] in ("name", "escaped"):
                    module.port_order.append(token[1])
                elif token[1] != ",":
                    self.error(f"unexpected {token[1]!r} in the port list of {name}")
            self.take(")")
        self.take(";")

        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range_() if self.peek()[1] == "[" else None
                while True:
                    net = self.take(kind=("name", "escaped"))[1]
                    if bounds:
                        module.vectors[net] = bounds
                    if value == "wire":
                        module.wires.append((net, bounds))
                    else:
                        module.ports[net] = (value,) + (bounds or (None, None))
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
                continue
            if value == "assign":
                self.take()
                target = self.net_expression(module)
                self.take("=")
                source = self.net_expression(module)
                self.take(";")
                if len(target) != len(source):
                    self.error("assign with operands of different widths")
                module.assigns += list(zip(target, source))
                continue
            if kind in ("name", "escaped") and value not in KEYWORDS:
                module.instances.append(self.instance(module))
                continue
            self.error(f"unexpected {value!r} in module {name}")
        return module

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.error(f"parameters on instance of {cell} are not supported")
        kind, name, line = self.take(kind=("name", "escaped"))
        instance = Instance(cell, name.lstrip("\\"), line)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind=("name", "escaped"))[1]
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.net_expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance


def read(path):
    """Modules of a netlist file by name."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    tokens = tokenize(text, path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] != "module":
            parser.error(f"expected 'module', found {parser.peek()[1]!r}")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def net_text(bit):
    """A bit net as Verilog, with escaped names closed by a space."""
    if bit.startswith("\\"):
        return bit + " "
    return bit


def connection_text(bits):
    if len(bits) == 1:
        return net_text(bits[0])
    return "{" + ", ".join(net_text(bit) for bit in bits) + "}"


def range_text(bounds):
    return f"[{bounds[0]}:{bounds[1]}] " if bounds else ""


def write_module(module, instances, handle):
    """Write a module with its own ports and wires but only the given instances."""
    handle.write(f"module {module.name} ({', '.join(net_text(p) for p in module.port_order)});\n")
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        bounds = None if msb is None else (msb, lsb)
        handle.write(f"  {direction} {range_text(bounds)}{net_text(port)};\n")
    for name, bounds in module.wires:
        handle.write(f"  wire {range_text(bounds)}{net_text(name)};\n")
    for target, source in module.assigns:
        handle.write(f"  assign {net_text(target)} = {net_text(source)};\n")
    for instance in instances:
        pins = ",\n      ".join(f".{pin}({connection_text(bits) if bits else ''})"
                               for pin, bits in instance.pins.items())
        name = instance.name if SIMPLE_NAME.match(instance.name) else "\\" + instance.name + " "
        handle.write(f"  {instance.cell} {name} ({pins});\n")
    handle.write("endmodule\n")
