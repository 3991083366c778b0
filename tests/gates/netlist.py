import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict[str, list[str]]


@dataclass
class Module:
    name: str
    ports: list[str] = field(default_factory=list)
    directions: dict[str, str] = field(default_factory=dict)
    ranges: dict[str, tuple[int, int]] = field(default_factory=dict)
    instances: list[Instance] = field(default_factory=list)
    aliases: list[tuple[str, str]] = field(default_factory=list)

    def port_bits(self, port: str) -> list[str]:
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
        return [port]

    def output_bits(self) -> list[str]:
        return [bit for port in self.ports if self.directions.get(port) == "output" for bit in self.port_bits(port)]


# TOKENS
def tokenize(text: str, source: str) -> list[str]:
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment", "directive"):
            value = match.group()
            tokens.append(value.rstrip() if kind == "escaped" else value)
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens: list[str], source: str):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self) -> str | None:
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected: str | None = None) -> str:
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.index - 6):self.index + 4])
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' in: {context}")
        self.index += 1
        return token

    def integer(self) -> int:
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.source}: expected a number, found '{token}'")
        return int(token)


# PARSING
def read_range(reader: Reader) -> tuple[int, int] | None:
    if reader.peek() != "[":
        return None
    reader.take("[")
    msb = reader.integer()
    reader.take(":")
    lsb = reader.integer()
    reader.take("]")
    return msb, lsb


def constant_bits(token: str) -> list[str]:
    width_text, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        text = bin(value)[2:]
    else:
        text = "".join(format(int(d, 16), f"0{bits_per_digit}b") if d not in "xXzZ" else d.lower() * bits_per_digit
                       for d in digits)
    width = int(width_text) if width_text else len(text)
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in text]


def read_expression(reader: Reader, module: Module) -> list[str]:
    token = reader.peek()
    if token == ")":
        return []
    if token == "{":
        reader.take("{")
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    token = reader.take()
    if "'" in token:
        return constant_bits(token)
    if token.isdigit():
        return constant_bits(f"32'd{token}")
    if reader.peek() == "[":
        reader.take("[")
        first = reader.integer()
        if reader.peek() == ":":
            reader.take(":")
            last = reader.integer()
            reader.take("]")
            step = -1 if first >= last else 1
            return [f"{token}[{i}]" for i in range(first, last + step, step)]
        reader.take("]")
        return [f"{token}[{first}]"]
    if token in module.ranges:
        return module.port_bits(token)
    return [token]


def read_declaration(reader: Reader, module: Module, kind: str) -> None:
    while reader.peek() in ("wire", "reg", "logic", "signed"):
        reader.take()
    span = read_range(reader)
    while True:
        name = reader.take()
        if span is not None:
            module.ranges[name] = span
        if kind in DIRECTIONS:
            module.directions[name] = kind
        if reader.peek() == ",":
            reader.take(",")
            continue
        reader.take(";")
        return


def read_instance(reader: Reader, module: Module, cell: str) -> None:
    if reader.peek() == "#":
        raise NetlistError(f"{reader.source}: parameterized instance of {cell} is not expected in a netlist")
    name = reader.take()
    reader.take("(")
    pins = {}
    while reader.peek() != ")":
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        pins[pin] = read_expression(reader, module)
        reader.take(")")
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(cell, name, pins))


def read_module(reader: Reader) -> Module:
    reader.take("module")
    module = Module(reader.take())
    reader.take("(")
    while reader.peek() != ")":
        token = reader.take()
        if token != ",":
            module.ports.append(token)
    reader.take(")")
    reader.take(";")
    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in DIRECTIONS or token == "wire":
            read_declaration(reader, module, token)
        elif token == "assign":
            target = read_expression(reader, module)
            reader.take("=")
            source = read_expression(reader, module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{reader.source}: assign of {len(source)} bits to {len(target)}")
            module.aliases += list(zip(target, source))
        else:
            read_instance(reader, module, token)


def read_netlist(path: Path) -> dict[str, Module]:
    reader = Reader(tokenize(path.read_text(), str(path)), str(path))
    modules = {}
    while reader.peek() is not None:
        module = read_module(reader)
        modules[module.name] = module
    return modules


# CELL PORTS
# Library models are read only for their port directions, from either port style. The kit models only its RVT
# cells; an LVT cell has the same pins and function as its RVT twin.
RVT_SUFFIX = "_ASAP7_75t_R"
LVT_SUFFIX = "_ASAP7_75t_L"
HEADER = re.compile(r"^\s*(?:primitive|module)\s+(\w+)", re.MULTILINE)
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[[^\]]*\])?\s*((?:(?!\b(?:input|output|inout)\b)[^;)])*)")


def read_cell_ports(paths: list[Path]) -> dict[str, dict[str, str]]:
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
        for block in re.split(r"\bend(?:module|primitive)\b", text):
            header = HEADER.search(block)
            if not header:
                continue
            directions = {}
            for kind, _, names in PORT_DECLARATION.findall(block):
                for name in re.split(r"[,\s]+", names):
                    name = name.strip()
                    if re.fullmatch(r"[A-Za-z_]\w*", name) and name not in ("input", "output", "inout"):
                        directions[name] = kind
            cells[header.group(1)] = directions
    for name in [name for name in cells if name.endswith(RVT_SUFFIX)]:
        cells.setdefault(name[:-len(RVT_SUFFIX)] + LVT_SUFFIX, cells[name])
    return cells
