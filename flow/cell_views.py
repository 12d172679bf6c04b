"""Write a run-time copy of the standard cells' LEF whose pins list every contact of their layout.

The platform's merged LEF leaves out some contacts (mcon) that join a pin's local-interconnect
shape to its metal 1 shape: on sdfstp_1, _2 and _4 the SET_B pin lists its left li1 shape
without the contact inside it. The router then takes that li1 shape for free ground and drops its
own li1-to-met1 via on it, 0.04 um from the hidden contact, and the two merge into one contact
longer than the kit's 0.17 um (rule ct.1_b; so-pr4k and so-pr4m).

For each pin port with li1 shapes, every mcon shape of the cell's layout that lies wholly inside
one of those li1 shapes, and that no port of the pin lists yet, is added to that port.

Run by KLayout: klayout -zz -r flow/cell_views.py -rd lef_in=CELLS.lef -rd gds_in=CELLS.gds
-rd lef_out=OUTPUT.lef. Writes the copy only when every port was read; prints each addition, and
each cell that has no layout in CELLS.gds (left as it is, since the merged layout cannot hold it).
"""

import re

import pya as db

MCON = (67, 44)
TOLERANCE = 1e-6


def parse_lef(lines):
    """Return {macro: {pin: [port, ...]}}, a port being {"end": line index, "li1": [...], "mcon": [...]}."""
    macros = {}
    macro = pin = port = layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
            macros[macro] = {}
        elif keyword == "PIN" and macro is not None:
            pin = words[1]
            macros[macro][pin] = []
        elif keyword == "PORT" and pin is not None:
            port = {"end": None, "li1": [], "mcon": []}
            layer = None
        elif keyword == "LAYER" and port is not None:
            layer = words[1]
        elif keyword == "RECT" and port is not None:
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            if len(numbers) != 4:
                raise ValueError(f"line {index + 1}: unparsed RECT: {line.strip()}")
            box = tuple(float(n) for n in numbers)
            if layer in ("li1", "mcon"):
                port[layer].append(box)
        elif keyword in ("POLYGON", "VIA") and port is not None and layer in ("li1", "mcon"):
            raise ValueError(f"line {index + 1}: {keyword} on {layer} is not handled: {line.strip()}")
        elif keyword == "END" and port is not None and len(words) == 1:
            port["end"] = index
            macros[macro][pin].append(port)
            port = layer = None
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif keyword == "END" and len(words) == 2 and words[1] == macro:
            macro = None
    return macros


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE
            and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE)


def same(a, b):
    return all(abs(x - y) < TOLERANCE for x, y in zip(a, b))


def cell_contacts(layout, name, layer):
    cell = layout.cell(name)
    if cell is None:
        return None
    boxes = []
    shapes = cell.begin_shapes_rec(layer)
    while not shapes.at_end():
        polygon = shapes.shape().dpolygon.transformed(shapes.dtrans())
        if not polygon.is_box():
            raise ValueError(f"{name}: contact that is not a box: {polygon}")
        box = polygon.bbox()
        boxes.append((box.left, box.bottom, box.right, box.top))
        shapes.next()
    return boxes


def main(lef_in, gds_in, lef_out):
    with open(lef_in) as handle:
        lines = handle.read().split("\n")
    macros = parse_lef(lines)
    layout = db.Layout()
    layout.read(gds_in)
    layer = layout.find_layer(*MCON)
    if layer is None:
        raise ValueError(f"{gds_in}: no mcon layer {MCON}")

    inserts = {}
    added = 0
    skipped = 0
    for macro, pins in sorted(macros.items()):
        if not any(port["li1"] for ports in pins.values() for port in ports):
            continue
        contacts = cell_contacts(layout, macro, layer)
        if contacts is None:
            # Such a cell cannot stand in the merged layout either.
            print(f"{macro}: no layout in {gds_in}, left as it is")
            skipped += 1
            continue
        for pin, ports in sorted(pins.items()):
            listed = [box for port in ports for box in port["mcon"]]
            for port in ports:
                for contact in contacts:
                    if any(same(contact, box) for box in listed):
                        continue
                    if any(inside(contact, shape) for shape in port["li1"]):
                        inserts.setdefault(port["end"], []).append(contact)
                        listed.append(contact)
                        added += 1
                        print(f"{macro} {pin}: mcon {contact[0]:.3f} {contact[1]:.3f} "
                              f"{contact[2]:.3f} {contact[3]:.3f}")

    output = []
    for index, line in enumerate(lines):
        if index in inserts:
            output.append("      LAYER mcon ;")
            for box in inserts[index]:
                output.append("        RECT {:.6f} {:.6f} {:.6f} {:.6f} ;".format(*box))
        output.append(line)
    header = f"# Generated by flow/cell_views.py from {lef_in}: {added} pin contacts added.\n"
    with open(lef_out, "w") as handle:
        handle.write(header + "\n".join(output))
    print(f"cell_views: {added} pin contacts added; {len(macros)} cells read, {skipped} without layout")


# Given by the make rule with -rd.
main(lef_in, gds_in, lef_out)
