import re

from netlist import unescape

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
WORD = re.compile(r'"[^"]*"|#[^\n]*|\S+')


class LayoutError(Exception):
    pass


def words(path):
    with open(path) as handle:
        text = handle.read()
    for match in WORD.finditer(text):
        word = match.group()
        if not word.startswith("#"):
            yield word


class _Words:
    def __init__(self, path):
        self.path = path
        self.items = words(path)
        self.last = None

    def __iter__(self):
        return self

    def __next__(self):
        try:
            self.last = next(self.items)
        except StopIteration:
            raise LayoutError(f"{self.path} ends inside a statement")
        return self.last

    def statements(self):
        """The words at the top level, which may end the file."""
        for word in self.items:
            self.last = word
            yield word

    def until(self, end=";"):
        collected = []
        for word in self:
            if word == end:
                return collected
            collected.append(word)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.outputs = set()
        self.inputs = set()
        self.clocks = set()


class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.spacing = None


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.layer_order = []
        self.sites = {}

    def read(self, path):
        stream = _Words(path)
        for word in stream.statements():
            if word == "MACRO":
                self._macro(stream, next(stream))
            elif word == "LAYER":
                self._layer(stream, next(stream))
            elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                _skip_block(stream, word)
            elif word == "SITE":
                self._site(stream, next(stream))
            elif word in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                _skip_block(stream, next(stream))
        return self

    def _site(self, stream, name):
        for word in stream:
            if word == "END" and next(stream) == name:
                return
            if word == "SIZE":
                width = float(next(stream))
                next(stream)
                self.sites[name] = (width, float(next(stream)))

    def _layer(self, stream, name):
        layer = self.layers.get(name) or Layer(name)
        if name not in self.layers:
            self.layers[name] = layer
            self.layer_order.append(name)
        previous = ";"
        for word in stream:
            if word == "END" and next(stream) == name:
                return
            elif word == "TYPE" and not layer.kind:
                layer.kind = next(stream)
            elif word == "WIDTH" and previous == ";" and layer.width is None:
                layer.width = float(next(stream))
            elif word == "SPACING" and previous == ";" and layer.spacing is None:
                layer.spacing = float(next(stream))
            elif word == "SPACINGTABLE" and layer.spacing is None:
                table = stream.until()
                if "WIDTH" in table:
                    start = table.index("WIDTH")
                    layer.spacing = float(table[start + 2])
                word = ";"
            previous = word

    def _macro(self, stream, name):
        macro = Macro(name)
        self.macros[name] = macro
        for word in stream:
            if word == "END":
                if next(stream) == name:
                    return
            elif word == "CLASS":
                macro.kind = " ".join(_until(stream))
            elif word == "SIZE":
                macro.width = float(next(stream))
                next(stream)
                macro.height = float(next(stream))
            elif word == "PIN":
                pin = next(stream)
                direction = use = ""
                for item in stream:
                    if item == "PORT":
                        for shape in stream:
                            if shape == "END":
                                break
                    elif item == "DIRECTION":
                        direction = next(stream)
                    elif item == "USE":
                        use = next(stream)
                    elif item == "END" and next(stream) == pin:
                        break
                if direction == "OUTPUT" or (direction == "INOUT" and use == "SIGNAL"):
                    macro.outputs.add(pin)
                elif use not in ("POWER", "GROUND"):
                    macro.inputs.add(pin)
                if use == "CLOCK":
                    macro.clocks.add(pin)
            elif word == "OBS":
                for item in stream:
                    if item == "END":
                        break

    def outputs(self):
        return {name: macro.outputs for name, macro in self.macros.items()}

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name].kind == "ROUTING"]


def _skip_block(stream, name):
    for word in stream:
        if word == "END" and next(stream) == name:
            return


def _until(stream, end=";"):
    collected = []
    for word in stream:
        if word == end:
            return collected
        collected.append(word)
    return collected


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


# DEF

class Component:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.status = ""
        self.x = self.y = 0
        self.orient = "N"


class Pin:
    def __init__(self, name, net):
        self.name = name
        self.net = net
        self.direction = ""
        self.layers = []
        self.shapes = []
        self.status = ""
        self.x = self.y = 0
        self.orient = "N"


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = "SIGNAL"
        self.rule = None
        self.wires = []
        self.vias = []


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_shapes = []
        self.blockages = []
        self.rules = {}

    def micron(self, value):
        return value / self.units


def _point(stream, previous):
    """One DEF point '( x y [ext] )' with '*' repeating the previous coordinate."""
    x = next(stream)
    y = next(stream)
    x = previous[0] if x == "*" else int(x)
    y = previous[1] if y == "*" else int(y)
    end = next(stream)
    if end != ")":
        end = next(stream)
    if end != ")":
        raise LayoutError("a wire point is not closed")
    return (x, y)


def _wiring(stream, net, word, special):
    """Reads the routing of one net from its ROUTED word to the end of the statement or to the
    next option. Returns (';', None) or ('+', option word)."""
    layer = None
    previous = None
    width = None
    while True:
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            if word == "SHIELD":
                next(stream)
            layer = next(stream)
            previous = None
            width = int(next(stream)) if special else None
            word = next(stream)
        elif word == "TAPER":
            width = "taper"
            word = next(stream)
        elif word == "MASK":
            next(stream)
            word = next(stream)
        elif word == "TAPERRULE":
            width = "taper"
            next(stream)
            word = next(stream)
        elif word == "STYLE":
            next(stream)
            word = next(stream)
        elif word == "(":
            point = _point(stream, previous or (0, 0))
            if previous is not None:
                net.wires.append((layer, previous, point, width))
            previous = point
            word = next(stream)
        elif word == "RECT":
            if next(stream) != "(":
                raise LayoutError(f"RECT without ( in net {net.name}")
            corners = [int(next(stream)) for _ in range(4)]
            next(stream)
            x, y = previous or (0, 0)
            net.wires.append((layer, (x + corners[0], y + corners[1]), (x + corners[2], y + corners[3]), "rect"))
            word = next(stream)
        elif word == "VIRTUAL":
            next(stream)
            previous = _point(stream, previous or (0, 0))
            word = next(stream)
        elif word == ";":
            return ";", None
        elif word == "+":
            option = next(stream)
            if special and option in ("SHAPE", "STYLE", "MASK"):
                next(stream)
                word = next(stream)
            else:
                return "+", option
        elif previous is not None:
            net.vias.append((word, previous))
            word = next(stream)
        else:
            raise LayoutError(f"cannot read {word!r} in the wiring of net {net.name}")


SKIPPED_SECTIONS = {"VIAS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "FILLS", "SLOTS"}


def read_design(path, wiring=True, wiring_of=None):
    """Read a DEF. With wiring_of, a test on a net name, only those nets keep their wires."""
    stream = _Words(path)
    design = Design()
    for word in stream.statements():
        if word == "END":
            next(stream)
        elif word == "DESIGN":
            design.name = unescape(next(stream))
        elif word == "UNITS":
            design.units = int(stream.until()[-1])
        elif word == "DIEAREA":
            values = [int(item) for item in stream.until() if item.lstrip("-").isdigit()]
            xs, ys = values[0::2], values[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            items = stream.until()
            name, site, x, y, orient = items[:5]
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            if len(items) >= 9 and items[5] == "DO":
                count_x, count_y = int(items[6]), int(items[8])
                if len(items) >= 13 and items[9] == "STEP":
                    step_x, step_y = int(items[10]), int(items[11])
            design.rows.append((name, site, int(x), int(y), orient, count_x, count_y, step_x, step_y))
        elif word == "COMPONENTS":
            _components(stream, design)
        elif word == "PINS":
            _pins(stream, design)
        elif word == "NETS":
            _nets(stream, design, wiring, wiring_of)
        elif word == "SPECIALNETS":
            _special_nets(stream, design)
        elif word == "BLOCKAGES":
            _blockages(stream, design)
        elif word == "NONDEFAULTRULES":
            _rules(stream, design)
        elif word == "BEGINEXT":
            for item in stream:
                if item == "ENDEXT":
                    break
        elif word in SKIPPED_SECTIONS:
            for item in stream:
                if item == "END" and next(stream) == word:
                    break
    if design.die is None:
        raise LayoutError(f"{path} has no DIEAREA")
    return design


def _section_items(stream, section):
    """Yields once for each '- ...' item of a section, positioned after the dash."""
    stream.until()
    for word in stream:
        if word == "END":
            if next(stream) != section:
                raise LayoutError(f"END of {section} expected")
            return
        if word != "-":
            raise LayoutError(f"unexpected {word!r} in {section}")
        yield word


def _components(stream, design):
    for _ in _section_items(stream, "COMPONENTS"):
        name = unescape(next(stream))
        component = Component(name, next(stream))
        items = stream.until()
        index = 0
        while index < len(items):
            if items[index] in ("PLACED", "FIXED", "COVER"):
                component.status = items[index]
                component.x = int(items[index + 2])
                component.y = int(items[index + 3])
                component.orient = items[index + 5]
                index += 6
            elif items[index] == "UNPLACED":
                component.status = "UNPLACED"
                index += 1
            else:
                index += 1
        design.components[name] = component


def _pins(stream, design):
    for _ in _section_items(stream, "PINS"):
        name = unescape(next(stream))
        items = stream.until()
        net = unescape(items[items.index("NET") + 1]) if "NET" in items else name
        pin = Pin(name, net)
        index = 0
        while index < len(items):
            item = items[index]
            if item == "DIRECTION":
                pin.direction = items[index + 1]
            elif item == "LAYER":
                layer = items[index + 1]
                start = items.index("(", index)
                box = [int(items[start + 1]), int(items[start + 2]), int(items[start + 5]), int(items[start + 6])]
                pin.shapes.append((layer, box))
                pin.layers.append(layer)
                index = start + 7
                continue
            elif item in ("PLACED", "FIXED", "COVER"):
                pin.status = item
                pin.x = int(items[index + 2])
                pin.y = int(items[index + 3])
                pin.orient = items[index + 5]
                index += 6
                continue
            index += 1
        design.pins[name] = pin


def _skip_option(stream):
    word = next(stream)
    while word not in (";", "+"):
        word = next(stream)
    return (word, next(stream) if word == "+" else None)


def _nets(stream, design, wiring, wiring_of):
    for _ in _section_items(stream, "NETS"):
        net = Net(unescape(next(stream)))
        keep = wiring and (wiring_of is None or wiring_of(net.name))
        word = next(stream)
        option = None
        while word != ";":
            if word == "(":
                first = next(stream)
                second = next(stream)
                while next(stream) != ")":
                    pass
                if first == "PIN":
                    net.connections.append((None, unescape(second)))
                else:
                    net.connections.append((unescape(first), second))
                word = next(stream)
            elif word == "MUSTJOIN":
                word = next(stream)
            elif word == "+" or option:
                key = option or next(stream)
                option = None
                if key == "USE":
                    net.use = next(stream)
                    word = next(stream)
                elif key == "NONDEFAULTRULE":
                    net.rule = next(stream)
                    word = next(stream)
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    if keep:
                        word, option = _wiring(stream, net, "ROUTED" if key == "NOSHIELD" else key, special=False)
                    else:
                        word, option = _skip_option(stream)
                else:
                    word, option = _skip_option(stream)
            else:
                raise LayoutError(f"cannot read {word!r} in net {net.name}")
        design.nets[net.name] = net


def _special_nets(stream, design):
    for _ in _section_items(stream, "SPECIALNETS"):
        net = Net(unescape(next(stream)))
        word = next(stream)
        option = None
        while word != ";":
            if word == "(":
                while next(stream) != ")":
                    pass
                word = next(stream)
            elif word == "+" or option:
                key = option or next(stream)
                option = None
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    word, option = _wiring(stream, net, key, special=True)
                elif key == "POLYGON":
                    layer = next(stream)
                    points = []
                    word = next(stream)
                    while word == "(":
                        points.append(_point(stream, points[-1] if points else (0, 0)))
                        word = next(stream)
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    net.wires.append((layer, (min(xs), min(ys)), (max(xs), max(ys)), "rect"))
                elif key == "RECT":
                    layer = next(stream)
                    next(stream)
                    x1, y1 = int(next(stream)), int(next(stream))
                    next(stream)
                    next(stream)
                    x2, y2 = int(next(stream)), int(next(stream))
                    next(stream)
                    net.wires.append((layer, (x1, y1), (x2, y2), "rect"))
                    word = next(stream)
                else:
                    word, option = _skip_option(stream)
            else:
                raise LayoutError(f"cannot read {word!r} in special net {net.name}")
        for layer, start, end, width in net.wires:
            design.special_shapes.append((net.name, layer, start, end, width))
        for via, point in net.vias:
            design.special_shapes.append((net.name, via, point, point, "via"))


def _blockages(stream, design):
    for _ in _section_items(stream, "BLOCKAGES"):
        items = stream.until()
        kind = items[0]
        layer = items[1] if kind == "LAYER" else None
        index = 0
        while "RECT" in items[index:]:
            start = items.index("RECT", index)
            box = [int(items[start + 2]), int(items[start + 3]), int(items[start + 6]), int(items[start + 7])]
            design.blockages.append((kind, layer, box))
            index = start + 1


def _rules(stream, design):
    for _ in _section_items(stream, "NONDEFAULTRULES"):
        name = next(stream)
        items = stream.until()
        rule = {}
        index = 0
        while index < len(items):
            if items[index] == "LAYER":
                entry = rule.setdefault(items[index + 1], {})
                index += 2
                while index < len(items) and items[index] not in ("LAYER", "+"):
                    if items[index] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                        entry[items[index].lower()] = int(items[index + 1])
                        index += 2
                    else:
                        index += 1
                continue
            index += 1
        design.rules[name] = rule


# GEOMETRY

def component_box(design, library, component):
    """Outline of a placed component in DEF units, with its orientation."""
    macro = library.macros.get(component.cell)
    if macro is None:
        raise LayoutError(f"no LEF macro for {component.cell} ({component.name})")
    width = round(macro.width * design.units)
    height = round(macro.height * design.units)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def row_box(design, library, row):
    name, site, x, y, _, count_x, count_y, step_x, step_y = row
    if site not in library.sites:
        raise LayoutError(f"no LEF site {site} for row {name}")
    width, height = (round(value * design.units) for value in library.sites[site])
    return (x, y, x + max(count_x - 1, 0) * (step_x or width) + width, y + max(count_y - 1, 0) * (step_y or height) + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return (dx * dx + dy * dy) ** 0.5
