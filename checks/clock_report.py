#!/usr/bin/env python3
import argparse
import re
import sys

import physical
import triplets

GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")


def clock_tree(design, library, ports):
    """Nets of the clock trees from each port down to the sinks, with the port each belongs to.
    A net is a trunk when none of its loads is a sink."""
    net_of = {}
    for net in design.nets.values():
        for component, pin in net.connections:
            if component is not None:
                net_of[(component, pin)] = net.name
    port_nets = {}
    for port in ports:
        pin = design.pins.get(port)
        if pin is None:
            raise physical.LayoutError(f"no clock pin {port}")
        port_nets[pin.net] = port
    tree = {}
    pending = list(port_nets.items())
    while pending:
        name, port = pending.pop()
        if name in tree:
            continue
        net = design.nets.get(name)
        if net is None:
            raise physical.LayoutError(f"clock net {name} is missing")
        sinks = 0
        cells = 0
        for component, pin in net.connections:
            if component is None:
                continue
            cell = design.components[component].cell
            macro = library.macros[cell]
            if pin in macro.outputs:
                continue
            tree_cell = physical.BUFFER.match(cell) or physical.INVERTER.match(cell) or GATE.match(cell)
            if tree_cell and (pin == "A" or (GATE.match(cell) and pin == "CLK")):
                output = "GCLK" if GATE.match(cell) else ("Y" if "Y" in macro.outputs else "X")
                following = net_of.get((component, output))
                if following:
                    pending.append((following, port))
                cells += 1
            else:
                sinks += 1
        tree[name] = {"port": port, "sinks": sinks, "cells": cells, "trunk": sinks == 0}
    return tree


def lef_pins_and_vias(paths):
    """Bounding box of each macro pin's shapes in microns, ORIGIN applied, and the layers of each LEF via."""
    pins = {}
    vias = {}
    macro = pin = via = None
    in_port = in_obs = False
    origin = (0.0, 0.0)
    for path in paths:
        stream = physical.words(path)
        for word in stream:
            if via is not None:
                if word == "LAYER":
                    vias[via].add(next(stream))
                elif word == "END" and next(stream) == via:
                    via = None
            elif macro is None:
                if word == "MACRO":
                    macro = next(stream)
                    origin = (0.0, 0.0)
                elif word == "VIA":
                    via = next(stream)
                    vias[via] = set()
            elif word == "END":
                if in_port or in_obs:
                    in_port = in_obs = False
                else:
                    name = next(stream)
                    if name == pin:
                        pin = None
                    elif name == macro:
                        macro = None
            elif in_port and word in ("RECT", "POLYGON"):
                values = []
                for item in stream:
                    if item == ";":
                        break
                    values.append(item)
                if values[0] == "MASK":
                    values = values[2:]
                numbers = [float(value) for value in values]
                xs = [number + origin[0] for number in numbers[0::2]]
                ys = [number + origin[1] for number in numbers[1::2]]
                box = pins[macro].get(pin)
                outline = (min(xs), min(ys), max(xs), max(ys))
                if box:
                    outline = (min(box[0], outline[0]), min(box[1], outline[1]), max(box[2], outline[2]), max(box[3], outline[3]))
                pins[macro][pin] = outline
            elif in_port or in_obs:
                continue
            elif word == "ORIGIN":
                origin = (float(next(stream)), float(next(stream)))
            elif word == "PIN":
                pin = next(stream)
                pins.setdefault(macro, {})
            elif word == "PORT" and pin is not None:
                in_port = True
            elif word == "OBS":
                in_obs = True
    return pins, vias


def def_vias(path):
    """Layers of the vias that the DEF defines itself, read from its VIAS section."""
    vias = {}
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            word = line.split()[:1]
            if word == ["VIAS"]:
                inside = True
            elif word == ["END"] and inside:
                break
            elif word in (["COMPONENTS"], ["NETS"]):
                break
            elif inside:
                text.append(line)
    for item in " ".join(text).split(";"):
        fields = item.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        layers = set()
        for index, field in enumerate(fields):
            if field == "LAYERS":
                layers.update(fields[index + 1:index + 4])
            elif field in ("RECT", "POLYGON"):
                layers.add(fields[index + 1])
        vias[fields[1]] = layers
    return vias


def orient_box(box, orient, width, height):
    """A box in a macro's frame as placed with orient, with the placed outline's lower left corner at 0 0."""
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = ((x1, y1), (x2, y2))
    elif orient == "S":
        corners = ((width - x1, height - y1), (width - x2, height - y2))
    elif orient == "FN":
        corners = ((width - x1, y1), (width - x2, y2))
    elif orient == "FS":
        corners = ((x1, height - y1), (x2, height - y2))
    elif orient == "W":
        corners = ((height - y1, x1), (height - y2, x2))
    elif orient == "E":
        corners = ((y1, width - x1), (y2, width - x2))
    elif orient == "FW":
        corners = ((y1, x1), (y2, x2))
    elif orient == "FE":
        corners = ((height - y1, width - x1), (height - y2, width - x2))
    else:
        raise physical.LayoutError(f"unknown orientation {orient}")
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def pin_zones(design, library, lef_pins, net, reach):
    """Every pin's shape outline on the net grown by reach on every side, in DEF units."""
    units = design.units
    zones = []
    for component, pin in net.connections:
        if component is None:
            block_pin = design.pins.get(pin)
            if block_pin is None or block_pin.status not in ("PLACED", "FIXED"):
                raise physical.LayoutError(f"block pin {pin} of net {net.name} is not placed")
            for _, shape in block_pin.shapes:
                # The pin's own origin stays in place when it is turned.
                x1, y1, x2, y2 = orient_box(shape, block_pin.orient, 0, 0)
                zones.append((block_pin.x + x1, block_pin.y + y1, block_pin.x + x2, block_pin.y + y2))
            continue
        placed = design.components[component]
        macro = library.macros.get(placed.cell)
        box = lef_pins.get(placed.cell, {}).get(pin)
        if macro is None or box is None:
            raise physical.LayoutError(f"no LEF shape for pin {pin} of {placed.cell} ({component})")
        x1, y1, x2, y2 = orient_box(box, placed.orient, macro.width, macro.height)
        zones.append((placed.x + round(x1 * units), placed.y + round(y1 * units),
                      placed.x + round(x2 * units), placed.y + round(y2 * units)))
    return [(x1 - reach, y1 - reach, x2 + reach, y2 + reach) for x1, y1, x2, y2 in zones]


def clip(start, end, zones):
    """Splits a straight wire at the zone edges. Returns its length inside the zones and the pieces
    outside them as (start, end), in DEF units."""
    if start[0] != end[0] and start[1] != end[1]:
        raise physical.LayoutError(f"diagonal wire from {start} to {end}")
    axis = 0 if start[1] == end[1] else 1
    level = start[1 - axis]
    low, high = sorted((start[axis], end[axis]))
    covered = []
    for zone in zones:
        if zone[1 - axis] <= level <= zone[3 - axis]:
            first, last = max(low, zone[axis]), min(high, zone[2 + axis])
            if first <= last:
                covered.append((first, last))
    inside = 0
    outside = []
    position = low
    for first, last in sorted(covered):
        if first > position:
            outside.append((position, first))
        if last > position:
            inside += last - max(first, position)
            position = last
    if position < high:
        outside.append((position, high))

    def point(value):
        return (value, level) if axis == 0 else (level, value)

    return inside, [(point(first), point(last)) for first, last in outside]


def off_rule(net, zones, trunk_layers, via_layers, routing_layers):
    """Off-rule wire of a trunk net: wire off the trunk layers or at default width (taper), and vias
    that reach another layer. Returns the length inside the pin zones and the pieces outside them as
    (length, layer or via, start, end), in DEF units."""
    near = 0
    pieces = []
    for layer, start, end, width in net.wires:
        if width == "rect" or (layer in trunk_layers and width != "taper"):
            continue
        inside, outside = clip(start, end, zones)
        near += inside
        for first, last in outside:
            pieces.append((abs(last[0] - first[0]) + abs(last[1] - first[1]), layer, first, last))
    for name, point in net.vias:
        layers = via_layers.get(name)
        if layers is None:
            raise physical.LayoutError(f"via {name} of net {net.name} has no definition")
        if not {layer for layer in layers if layer in routing_layers} - set(trunk_layers):
            continue
        if not any(zone[0] <= point[0] <= zone[2] and zone[1] <= point[1] <= zone[3] for zone in zones):
            pieces.append((0, name, point, point))
    return near, pieces


def lengths(net, units):
    per_layer = {}
    for layer, start, end, width in net.wires:
        if width == "rect":
            continue
        length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
        key = (layer, width == "taper")
        per_layer[key] = per_layer.get(key, 0.0) + length
    return per_layer


def read_timing(path):
    """Figures written by the timing part: 'clock NAME skew_ns X insertion_ns Y sinks N corner C'."""
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "clock" or len(fields) % 2:
                raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}")
            values = dict(zip(fields[2::2], fields[3::2]))
            figures[fields[1]] = {"skew": float(values["skew_ns"]), "insertion": float(values["insertion_ns"]),
                                  "sinks": int(values["sinks"]), "corner": values.get("corner", "?")}
    if not figures:
        raise ValueError(f"{path} holds no clock")
    return figures


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the clock trunk and triplet spacing part of the hand-off report from a routed layout, and fails on any violation.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, repeated")
    parser.add_argument("--timing", help="clock figures from the timing part, at the slow corner")
    parser.add_argument("--out", help="report file, in reStructuredText")
    parser.add_argument("--clock-port", action="append", default=[], help="clock input, repeated (clk_i and clk_cfg_i)")
    parser.add_argument("--trunk-layers", default="met3,met4")
    parser.add_argument("--factor", type=float, default=2.0, help="trunk width and spacing over the layer's default")
    parser.add_argument("--access", type=float, default=10.0, help="um around a pin's outline within which a trunk net may leave the trunk rule")
    parser.add_argument("--skew", type=float, default=0.6, help="ns")
    parser.add_argument("--insertion", type=float, default=3.5, help="ns")
    parser.add_argument("--min-gap", type=float, default=8.0, help="um between replica outlines")
    arguments = parser.parse_args()
    ports = arguments.clock_port or ["clk_i", "clk_cfg_i"]
    trunk_layers = arguments.trunk_layers.split(",")

    failures = []
    report = ["Hand-off report", "===============", "",
              f"Clock trunk layers and widths, clock skew and insertion delay, and triplet spacing, read from {arguments.layout}.", ""]
    try:
        library = physical.read_library(arguments.lef)
        lef_pins, via_layers = lef_pins_and_vias(arguments.lef)
        design = physical.read_design(arguments.layout)
        via_layers.update(def_vias(arguments.layout))
        routing_layers = set(library.routing_layers())
        units = design.units
        reach = round(arguments.access * units)
        tree = clock_tree(design, library, ports)

        # CLOCK TRUNKS
        rows = []
        trunk_count = 0
        for name in sorted(tree, key=lambda item: (tree[item]["port"], item)):
            node = tree[name]
            if not node["trunk"]:
                continue
            trunk_count += 1
            net = design.nets[name]
            per_layer = lengths(net, units)
            zones = pin_zones(design, library, lef_pins, net, reach)
            near, pieces = off_rule(net, zones, trunk_layers, via_layers, routing_layers)
            rule = design.rules.get(net.rule) if net.rule else None
            faults = []
            if not net.wires:
                faults.append("not routed")
            largest = "-"
            if pieces:
                length, layer, start, end = max(pieces, key=lambda piece: piece[0])
                largest = f"{length / units:.3f}"
                where = f"({start[0] / units:.3f}, {start[1] / units:.3f})"
                if end != start:
                    where += f" to ({end[0] / units:.3f}, {end[1] / units:.3f})"
                away = sum(piece[0] for piece in pieces) / units
                faults.append(f"{away:.3f} um off {'/'.join(trunk_layers)} or at default width away from its pins, "
                              f"in {len(pieces)} pieces, largest {length / units:.3f} um on {layer} at {where}")
            widths = []
            if rule is None:
                faults.append("no non-default rule")
            for layer in trunk_layers if rule else []:
                default = library.layers[layer]
                entry = rule.get(layer, {})
                width = entry.get("width", 0) / units
                spacing = entry.get("spacing", 0) / units
                widths.append(f"{width:.2f}/{spacing:.2f}")
                if width < arguments.factor * default.width - 1e-6 or spacing < arguments.factor * default.spacing - 1e-6:
                    faults.append(f"{layer} {width:.2f}/{spacing:.2f} um")
            used = " ".join(f"{layer}{'(taper)' if taper else ''} {length:.0f}" for (layer, taper), length in sorted(per_layer.items()))
            rows.append([name, node["port"], used or "-", f"{near / units:.1f}", largest, net.rule or "-", " ".join(widths) or "-",
                         "; ".join(faults) or "ok"])
            if faults:
                failures.append(f"trunk {name}: {'; '.join(faults)}")
        if not trunk_count:
            failures.append("no clock trunk net found")
        defaults = ", ".join(f"{layer} {library.layers[layer].width:.2f}/{library.layers[layer].spacing:.2f} um" for layer in trunk_layers)
        report += ["Clock trunks", "------------", "",
                   f"Every clock net above the last buffer level ({trunk_count} nets) must run on {' and '.join(trunk_layers)} "
                   f"at {arguments.factor:g} times the default width and spacing ({defaults}). Wire on other layers or at "
                   f"default width (taper), and vias to other layers, may lie only within {arguments.access:g} um of a pin of "
                   f"the same net, inside the outline of the pin's shapes grown by {arguments.access:g} um on every side. "
                   "Wire is measured along its centre line and a via at its centre, and any off-rule piece outside "
                   "these zones is a violation.", ""]
        report += table(["net", "clock", "wire by layer (um)", "off-rule near pins (um)", "largest away (um)", "rule",
                         "width/spacing (um)", "result"], rows)
        report.append("")
        leaf_nets = sum(1 for node in tree.values() if not node["trunk"])
        report.append(f"The trees hold {len(tree)} nets, of which {leaf_nets} drive sinks.")
        report.append("")

        # SKEW AND INSERTION
        report += ["Skew and insertion delay", "------------------------", ""]
        if arguments.timing:
            figures = read_timing(arguments.timing)
            rows = []
            for clock, values in sorted(figures.items()):
                result = []
                if values["skew"] > arguments.skew:
                    result.append(f"skew over {arguments.skew:g}")
                if values["insertion"] > arguments.insertion:
                    result.append(f"insertion over {arguments.insertion:g}")
                rows.append([clock, values["corner"], values["sinks"], f"{values['skew']:.3f}", f"{values['insertion']:.3f}", "; ".join(result) or "ok"])
                for item in result:
                    failures.append(f"clock {clock}: {item}")
            report += table(["clock", "corner", "sinks", "skew (ns)", "insertion (ns)", "result"], rows)
        else:
            report.append("Not measured: no timing figures were given.")
            failures.append("skew and insertion delay not measured")
        report.append("")

        # TRIPLET SPACING
        found, smallest, close = triplets.spacing(design, library, arguments.min_gap)
        report += ["Triplet spacing", "---------------", "",
                   f"The {len(found)} triplets must keep three replica flops each, and {arguments.min_gap:g} um between the outlines of any two of them.", ""]

        # A triplet that synthesis or a repair merged keeps fewer than three replica flops, or two
        # flops under one replica name.
        merged = []
        for (owner, bit, _), replicas in sorted(found.items()):
            present = sorted(replica for replica in replicas if replica in (0, 1, 2))
            if present != [0, 1, 2] or "twins" in replicas:
                merged.append([f"{owner} bit {bit}", " ".join(str(replica) for replica in present) or "-"])
        if merged:
            report += table(["merged triplet bit", "replicas found"], merged[:50]) + [""]
            failures.append(f"{len(merged)} triplets merged or incomplete")
        else:
            report += ["No triplet is merged.", ""]

        rows = [[line.split(":")[0], line.split(": ", 1)[1]] for _, line in close[:50]]
        report += table(["triplet bit", "replicas"], rows) if rows else ["No pair is closer."]
        if smallest:
            report += ["", f"The smallest gap is {smallest[0]:.2f} um ({smallest[1]} bit {smallest[2]})."]
        if close:
            failures.append(f"{len(close)} replica pairs closer than {arguments.min_gap:g} um")
        if not found:
            failures.append("no triplet found")
    except (OSError, ValueError, KeyError, physical.LayoutError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    report += ["", "Result", "------", ""]
    report += [f"* {failure}" for failure in failures[:100]] or ["No violation."]
    if len(failures) > 100:
        report.append(f"* and {len(failures) - 100} more")
    text = "\n".join(report) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print(text)
    print("clock report: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
