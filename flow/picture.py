#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import PORTS, named_unit, read_lef

# COLOURS
# One hue per port, darkest for the link receiver and lightest for the output.
PORT_SHADES = {
    "north": ("#0b3d91", "#3b7dd8", "#9cc3f2"),
    "east": ("#1b6e20", "#43a047", "#a5d6a7"),
    "south": ("#a14000", "#f57c00", "#ffcc80"),
    "west": ("#4a148c", "#8e44c8", "#d1b3ec"),
    "local": ("#005f63", "#00a3a8", "#8fdde0"),
}
UNIT_COLOURS = {}
for port, shades in PORT_SHADES.items():
    for kind, shade in zip(("link_rx", "input", "output"), shades):
        UNIT_COLOURS[f"{kind}_{port}"] = shade
UNIT_COLOURS.update({
    "alloc": "#e0201b",
    "crossbar": "#f2d400",
    "cfg": "#ff5fb0",
    "counters": "#8d6e63",
    "reset": "#aeea00",
})
CLOCK_CELL_COLOUR = "#505050"
OTHER_COLOUR = "#c4c4c4"
TRUNK_COLOUR = "#000000"
CORE_COLOUR = "#f4f4f4"
TEXT_COLOUR = "#202020"
PIN_COLOURS = {port: shades[1] for port, shades in PORT_SHADES.items()}
PIN_COLOURS["axi"] = UNIT_COLOURS["cfg"]

# CELLS NOT DRAWN
SKIPPED_MASTERS = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
CLOCK_CELLS = re.compile(r"^[a-z]+_clk_(pin|entry|root|branch|leaf|delay|balance)")
MACRO_NAME = re.compile(r"^u_input_(\w+?)\.u_sram_(\w+?)\.")

# PICTURE SIZE
# Sizes below are in pixels of the written image.
WIDTH = 1000
DIE_PIXELS = 740
MARGIN = 20
LEGEND_GAP = 24
TEXT_HEIGHT = 11
LABEL_HEIGHT = 13
SWATCH = 22
SWATCH_PITCH = 26
ROW_PITCH = 17
PIN_DEPTH = 8
OVERSAMPLING = 2
FANOUT_LIMIT = 32


def statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    if not start or not end:
        sys.exit(f"DEF has no {section} section")
    return text[start.end():end.start()].split(";")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / int(units.group(1))
    design = {"die": db.DBox(*(int(value) * scale for value in die.groups()))}

    # COMPONENTS
    components = []
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                components.append((words[1].replace("\\", ""), words[2],
                                   int(words[at + 2]) * scale, int(words[at + 3]) * scale, words[at + 5]))
                break
    design["components"] = components

    # PINS
    pins = []
    for statement in statements(text, "PINS"):
        words = statement.split()
        for status in ("PLACED", "FIXED"):
            if words and status in words:
                at = words.index(status)
                pins.append((words[1].replace("\\", ""), int(words[at + 2]) * scale, int(words[at + 3]) * scale))
                break
    design["pins"] = pins

    # PLACEMENT BLOCKAGES
    design["keepouts"] = [db.DBox(*(int(value) * scale for value in found)) for found in re.findall(
        r"-\s+PLACEMENT\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]

    # NETS
    # Connections of signal nets, and the met3 and met4 wires of nets on a non-default rule.
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    nets = []
    trunks = []
    for statement in statements(text, "NETS"):
        head, _, rest = statement.partition("+")
        if not head.strip().startswith("-"):
            continue
        members = [name.replace("\\", "") for name in connection.findall(head) if name != "PIN"]
        if "USE CLOCK" not in statement:
            nets.append(members)
        if "NONDEFAULTRULE" not in rest:
            continue
        for segment in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b", rest):
            words = segment.split()
            if not words or words[0] not in ("met3", "met4"):
                continue
            last = None
            for x, y in point.findall(segment):
                x = last[0] if x == "*" else int(x) * scale
                y = last[1] if y == "*" else int(y) * scale
                if last is not None:
                    trunks.append((last, (x, y)))
                last = (x, y)
    design["nets"] = nets
    design["trunks"] = trunks
    return design


def read_units(path):
    units = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["instance", "unit"]:
            sys.exit(f"{path}: not a unit table")
        for line in handle:
            words = line.split("\t")
            if len(words) >= 2:
                units[words[0]] = words[1].strip()
    return units


def cell_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def assign_units(design, table, library):
    drawn = {}
    macros = []
    for name, master, x, y, orient in design["components"]:
        view = library.get(master)
        if view is None:
            sys.exit(f"no LEF view of {master} ({name})")
        if SKIPPED_MASTERS.search(master):
            continue
        box = cell_box(x, y, orient, view["size"])
        if view["block"]:
            macros.append((name, table.get(name) or named_unit(name), box))
        else:
            drawn[name] = box
    if not drawn:
        sys.exit("no placed standard cell")

    unit = {}
    clock_cells = set()
    for name in drawn:
        found = table.get(name) or named_unit(name)
        if found:
            unit[name] = found
        elif CLOCK_CELLS.match(name):
            clock_cells.add(name)
    from_table = sum(1 for name in drawn if name in table)
    if from_table < 0.5 * len(table):
        sys.exit(f"only {from_table} of the unit table's {len(table)} cells are in the DEF")

    # PROPAGATION
    # Buffers and gates that the flow added take the unit held by most cells on their signal nets.
    neighbours = collections.defaultdict(list)
    for members in design["nets"]:
        if len(members) > FANOUT_LIMIT:
            continue
        for name in members:
            if name in drawn and name not in unit and name not in clock_cells:
                neighbours[name].extend(other for other in members if other != name)
    rounds = 0
    while True:
        updates = {}
        for name, others in neighbours.items():
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for other in others if other in unit)
            if votes:
                updates[name] = max(sorted(votes), key=votes.get)
        if not updates:
            break
        unit.update(updates)
        rounds += 1
    origin = collections.Counter()
    for name in drawn:
        if name in table:
            origin["unit table"] += 1
        elif name in clock_cells:
            origin["clock tree"] += 1
        elif name not in unit:
            origin["none"] += 1
        elif name in neighbours:
            origin["nets"] += 1
        else:
            origin["name"] += 1
    print(f"{len(drawn)} cells drawn, units by " + ", ".join(f"{key} {count}" for key, count in origin.items())
          + f" ({rounds} propagation rounds); {len(macros)} macros")
    return drawn, unit, clock_cells, macros


class Picture:
    def __init__(self, pixel):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.pixel = pixel
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame or fill, pattern))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, string, x, y, pixels, align="left"):
        height = pixels * self.pixel
        glyphs = self.font.text(string, self.layout.dbu, height / self.font.dheight())
        bounds = glyphs.bbox()
        if align == "centre":
            shift = db.Vector(round(x / self.layout.dbu) - bounds.center().x, round(y / self.layout.dbu) - bounds.center().y)
        else:
            shift = db.Vector(round(x / self.layout.dbu) - bounds.left, round(y / self.layout.dbu) - bounds.center().y)
        self.top.shapes(layer).insert(glyphs.moved(shift))


def nice_length(length):
    for step in (50, 100, 200, 250, 500, 1000):
        if step >= length:
            return step
    return 1000


def draw(design, drawn, unit, clock_cells, macros, output):
    die = design["die"]
    pixel = die.width() / DIE_PIXELS
    picture = Picture(pixel)
    left = die.left - MARGIN * pixel
    top = die.top + MARGIN * pixel
    world = db.DBox(left, die.bottom - MARGIN * pixel, left + WIDTH * pixel, top)

    # LAYERS, LOWEST FIRST
    core = picture.layer(CORE_COLOUR, "#606060")
    keepout = picture.layer("#ffffff", "#606060", 5)
    unit_layers = {name: picture.layer(colour) for name, colour in UNIT_COLOURS.items()}
    clock_layer = picture.layer(CLOCK_CELL_COLOUR)
    other_layer = picture.layer(OTHER_COLOUR)
    macro_frames = {port: picture.layer(shades[1]) for port, shades in PORT_SHADES.items()}
    macro_fill = picture.layer("#ffffff")
    pin_layers = {port: picture.layer(colour) for port, colour in PIN_COLOURS.items()}
    global_pins = picture.layer(CLOCK_CELL_COLOUR)
    trunk_layer = picture.layer(TRUNK_COLOUR)
    text_layer = picture.layer(TEXT_COLOUR)

    # DIE AND KEEP-OUT
    picture.box(core, die)
    for box in design["keepouts"]:
        picture.box(keepout, box)

    # CELLS
    for name, box in drawn.items():
        if name in clock_cells:
            layer = clock_layer
        else:
            layer = unit_layers.get(unit.get(name), other_layer)
        picture.box(layer, box)

    # MACROS
    frame = 3 * pixel
    for name, owner, box in macros:
        port = (owner or "").split("_")[-1]
        picture.box(macro_frames.get(port, macro_frames["local"]), box)
        picture.box(macro_fill, box.enlarged(-frame, -frame))
        found = MACRO_NAME.match(name)
        label = f"{found.group(1)} {found.group(2)}" if found else name
        picture.text(text_layer, label, box.center().x, box.center().y, LABEL_HEIGHT, "centre")

    # PINS
    # Each pin is drawn as a bar outside its edge, so that a port's pins read as one block.
    depth = PIN_DEPTH * pixel
    half = 0.75 * pixel
    for name, x, y in design["pins"]:
        group = name.split("_")[0]
        if group in ("VPWR", "VGND"):
            continue
        layer = pin_layers.get(group, global_pins)
        distances = [x - die.left, die.right - x, y - die.bottom, die.top - y]
        edge = distances.index(min(distances))
        if edge == 0:
            box = db.DBox(die.left - depth, y - half, die.left, y + half)
        elif edge == 1:
            box = db.DBox(die.right, y - half, die.right + depth, y + half)
        elif edge == 2:
            box = db.DBox(x - half, die.bottom - depth, x + half, die.bottom)
        else:
            box = db.DBox(x - half, die.top, x + half, die.top + depth)
        picture.box(layer, box)

    # CLOCK TRUNKS
    for start, end in design["trunks"]:
        picture.top.shapes(trunk_layer).insert(db.DEdge(start[0], start[1], end[0], end[1]))

    # LEGEND
    x = die.right + LEGEND_GAP * pixel
    y = die.top - 0.5 * TEXT_HEIGHT * pixel
    text_x = x + (2 * SWATCH_PITCH + SWATCH + 6) * pixel
    swatch_half = 0.5 * (ROW_PITCH - 4) * pixel
    for column, heading in enumerate(("rx", "in", "out")):
        picture.text(text_layer, heading, x + (column * SWATCH_PITCH + 0.5 * SWATCH) * pixel, y, 9, "centre")
    y -= ROW_PITCH * pixel

    def swatch(layer, column=0):
        start = x + column * SWATCH_PITCH * pixel
        picture.box(layer, db.DBox(start, y - swatch_half, start + SWATCH * pixel, y + swatch_half))

    for port in PORTS:
        for column, kind in enumerate(("link_rx", "input", "output")):
            swatch(unit_layers[f"{kind}_{port}"], column)
        picture.text(text_layer, port, text_x, y, TEXT_HEIGHT)
        y -= ROW_PITCH * pixel
    y -= 0.5 * ROW_PITCH * pixel
    entries = [
        (unit_layers["alloc"], "allocator"),
        (unit_layers["crossbar"], "crossbar"),
        (unit_layers["cfg"], "configuration"),
        (unit_layers["counters"], "error counters"),
        (unit_layers["reset"], "reset"),
        (clock_layer, "clock tree cells"),
        (other_layer, "other cells"),
    ]
    for layer, label in entries:
        swatch(layer)
        picture.text(text_layer, label, text_x, y, TEXT_HEIGHT)
        y -= ROW_PITCH * pixel
    y -= 0.5 * ROW_PITCH * pixel
    picture.top.shapes(trunk_layer).insert(db.DEdge(x, y, x + SWATCH * pixel, y))
    picture.text(text_layer, "clock trunks", text_x, y, TEXT_HEIGHT)
    y -= ROW_PITCH * pixel
    swatch(macro_frames["north"])
    picture.box(macro_fill, db.DBox(x + 3 * pixel, y - swatch_half + 3 * pixel, x + (SWATCH - 3) * pixel, y + swatch_half - 3 * pixel))
    picture.text(text_layer, "SRAM macro", text_x, y, TEXT_HEIGHT)
    y -= ROW_PITCH * pixel
    swatch(keepout)
    picture.text(text_layer, "keep-out", text_x, y, TEXT_HEIGHT)
    y -= ROW_PITCH * pixel
    for column, layer in enumerate((pin_layers["north"], pin_layers["axi"], global_pins)):
        start = x + column * 0.5 * SWATCH_PITCH * pixel
        picture.box(layer, db.DBox(start, y - swatch_half, start + 0.25 * SWATCH_PITCH * pixel, y + swatch_half))
    picture.text(text_layer, "pins", text_x, y, TEXT_HEIGHT)
    y -= 2 * ROW_PITCH * pixel

    # SCALE BAR
    length = nice_length(die.width() / 8)
    picture.box(text_layer, db.DBox(x, y - pixel, x + length, y + pixel))
    for end in (x, x + length):
        picture.box(text_layer, db.DBox(end - pixel, y - 4 * pixel, end + pixel, y + 4 * pixel))
    picture.text(text_layer, f"{length} um", x + length + 6 * pixel, y, TEXT_HEIGHT)

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(picture.layout, False)
    view.clear_layers()
    for index, fill, frame_colour, pattern in picture.layers:
        node = lay.LayerPropertiesNode()
        info = picture.layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame_colour[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = round(world.height() / pixel)
    view.save_image_with_options(output, WIDTH, height, 0, OVERSAMPLING, 0, world, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--units", required=True, help="instance and unit table of the netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeat)")
    parser.add_argument("--output", required=True, help="PNG to write")
    args = parser.parse_args()

    for path in [args.def_file, args.units] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"no file {path}")
    library = read_lef(args.lef)
    design = read_def(args.def_file)
    table = read_units(args.units)
    drawn, unit, clock_cells, macros = assign_units(design, table, library)
    if not macros:
        sys.exit("no macro in the DEF")
    if not design["trunks"]:
        sys.exit("no met3 or met4 wire on a non-default rule")
    print(f"{len(design['trunks'])} trunk wires, {len(design['pins'])} pins")

    if os.path.exists(args.output):
        os.remove(args.output)
    draw(design, drawn, unit, clock_cells, macros, args.output)
    if not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
        sys.exit(f"no image written to {args.output}")
    print(f"{args.output}: {os.path.getsize(args.output)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
