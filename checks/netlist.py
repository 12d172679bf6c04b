import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def unescape(name):
    """Instance and net names without the escapes that DEF, odb and Verilog add."""
    return name.replace("\\", "")


def tokens(text, reached=None):
    """Yields (kind, value) pairs. reached, a one-item list, follows the end of the last token."""
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        if reached is not None:
            reached[0] = position
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.loads = {}
        self.drivers = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def connect(self, outputs):
        """Build net loads and drivers. outputs maps a cell name to its set of output pins."""
        self.loads = {}
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.net(port), []).append((None, port))
            elif direction == "output":
                self.loads.setdefault(self.net(port), []).append((None, port))
        for instance in self.instances.values():
            cell_outputs = outputs.get(instance.cell)
            if cell_outputs is None:
                raise NetlistError(f"no pin directions for cell {instance.cell}")
            for pin, nets in instance.pins.items():
                for net in nets:
                    table = self.drivers if pin in cell_outputs else self.loads
                    table.setdefault(self.net(net), []).append((instance, pin))

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets:
            return None
        return self.net(nets[0])

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None


def _expression(stream, width_of):
    """One connection expression as a list of bit nets, most significant first."""
    kind, value = next(stream)
    if value == "{":
        bits = []
        while True:
            bits.extend(_expression(stream, width_of))
            kind, value = next(stream)
            if value == "}":
                return bits
            if value != ",":
                raise NetlistError(f"unexpected {value!r} in a concatenation")
    if value == ")":
        return None
    if kind == "number":
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", value)
        if not match:
            raise NetlistError(f"unsized constant {value}")
        size = int(match.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise NetlistError(f"constant {value} holds x or z")
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(size))]
    if kind != "name":
        raise NetlistError(f"unexpected {value!r} in a connection")
    name = value
    bits = None
    peek = stream.peek()
    if peek and peek[1] == "[":
        next(stream)
        first = int(next(stream)[1])
        kind, value = next(stream)
        if value == ":":
            last = int(next(stream)[1])
            next(stream)
            step = -1 if first >= last else 1
            bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        elif value == "]":
            bits = [f"{name}[{first}]"]
        else:
            raise NetlistError(f"unexpected {value!r} after {name}[")
    if bits is None:
        width = width_of.get(name)
        if width is None:
            bits = [name]
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return bits


class _Stream:
    def __init__(self, iterable):
        self.items = iter(iterable)
        self.buffer = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.buffer:
            return self.buffer.pop()
        return next(self.items)

    def peek(self):
        if not self.buffer:
            try:
                self.buffer.append(next(self.items))
            except StopIteration:
                return None
        return self.buffer[-1]


def read(path):
    """Read a flat netlist. Any statement that is not understood raises NetlistError."""
    with open(path) as handle:
        text = handle.read()
    reached = [0]
    stream = _Stream(tokens(text, reached))
    netlist = Netlist()
    width_of = {}
    modules = 0
    try:
        for kind, value in stream:
            if value == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{path} holds more than one module, and only flat netlists are read")
                netlist.module = next(stream)[1]
                depth = 0
                for kind, value in stream:
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        depth -= 1
                    elif value == ";" and depth == 0:
                        break
            elif value in KEYWORDS and value != "assign":
                direction = value
                width = None
                kind, value = next(stream)
                if value == "[":
                    high = int(next(stream)[1])
                    next(stream)
                    low = int(next(stream)[1])
                    next(stream)
                    width = (high, low)
                    kind, value = next(stream)
                while True:
                    if kind != "name":
                        raise NetlistError(f"unexpected {value!r} in a declaration")
                    if width:
                        width_of[value] = width
                    if direction in ("input", "output", "inout"):
                        if width:
                            step = -1 if width[0] >= width[1] else 1
                            for bit in range(width[0], width[1] + step, step):
                                netlist.ports[f"{value}[{bit}]"] = direction
                        else:
                            netlist.ports[value] = direction
                    kind, value = next(stream)
                    if value == ";":
                        break
                    if value != ",":
                        raise NetlistError(f"unexpected {value!r} in a declaration")
                    kind, value = next(stream)
            elif value == "assign":
                left = _expression(stream, width_of)
                if next(stream)[1] != "=":
                    raise NetlistError("assign without =")
                right = _expression(stream, width_of)
                if next(stream)[1] != ";":
                    raise NetlistError("assign without ;")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if target != source:
                        netlist.alias[target] = source
            elif value == "endmodule":
                continue
            elif kind == "name":
                cell = value
                kind, name = next(stream)
                if name == "#":
                    raise NetlistError(f"parameters on instance of {cell}")
                instance = Instance(name, cell)
                if next(stream)[1] != "(":
                    raise NetlistError(f"instance {name} has no pin list")
                while True:
                    kind, value = next(stream)
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    if value != ".":
                        raise NetlistError(f"instance {name} connects pins by order")
                    pin = next(stream)[1]
                    if next(stream)[1] != "(":
                        raise NetlistError(f"pin {pin} of {name} has no connection")
                    bits = _expression(stream, width_of)
                    if bits is not None:
                        if next(stream)[1] != ")":
                            raise NetlistError(f"pin {pin} of {name} is not closed")
                        instance.pins[pin] = bits
                if next(stream)[1] != ";":
                    raise NetlistError(f"instance {name} is not closed by ;")
                if name in netlist.instances:
                    raise NetlistError(f"instance {name} appears twice")
                netlist.instances[name] = instance
            else:
                raise NetlistError(f"unexpected {value!r}")
    except StopIteration:
        raise NetlistError(f"{path} ends inside a statement")
    except NetlistError as error:
        if str(error).startswith("line "):
            raise NetlistError(f"{path} {error}")
        raise NetlistError(f"{path} line {text.count(chr(10), 0, reached[0]) + 1}: {error}")
    if modules != 1:
        raise NetlistError(f"{path} holds no module")
    return netlist


def read_chains(path):
    """The scan chain list written by the stitch step: {chain: [instance, ...]} in shift order."""
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "order", "instance"]:
        raise NetlistError(f"{path} lacks its header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise NetlistError(f"{path} line {number}: cannot read {line!r}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), unescape(fields[2])))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}
