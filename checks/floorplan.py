#!/usr/bin/env python3
import argparse
import re
import sys

import physical
import netlist

# PIN SIDES
SIDES = [
    (re.compile(r"^north_"), "N", True),
    (re.compile(r"^east_"), "E", True),
    (re.compile(r"^west_"), "W", True),
    (re.compile(r"^south_"), "S", True),
    (re.compile(r"^(local|axi)_"), "S", False),
    (re.compile(r"^(clk|rst|scan|test)_"), "S", False),
]

# DEF names of R0, MX, MY and R180, whose met4 supply bars run north to south under the met5
# straps, and of the turned orientations, whose bars run east to west and are legal only with a
# met5 strap of their own laid along each bar (ground 2.23 um and supply 5.63 um inside the
# macro's bottom and top edges, from 1.36 um inside its sides)
MACRO_ORIENTATIONS = {"N", "FS", "FN", "S"}
TURNED_ORIENTATIONS = {"E", "W", "FE", "FW"}
BAR_STRAPS = (("VGND", 2.23, 1.36), ("VPWR", 5.63, 4.76))
BAR_HALF_WIDTH = 0.87
VIA_HALF_WIDTH = 0.8
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?)df")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxt[np]_\d+$")
FIRST_STAGE = re.compile(r"^(u_reset_[a-z]+\.chain[012])\[0\]")


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def covered(boxes, target):
    """Whether the union of boxes covers target."""
    xs = sorted({target[0], target[2]} | {value for box in boxes for value in (box[0], box[2]) if target[0] < value < target[2]})
    ys = sorted({target[1], target[3]} | {value for box in boxes for value in (box[1], box[3]) if target[1] < value < target[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(box[0] <= x0 and box[1] <= y0 and box[2] >= x1 and box[3] >= y1 for box in boxes):
                return False
    return True


def settings_layers(paths):
    """Lowest and highest signal routing layer named in the flow settings, as ORFS variables or
    as set_routing_layers, whose value may stand in a Tcl variable."""
    texts = []
    for path in paths:
        with open(path) as handle:
            texts.append(handle.read())
    text = "\n".join(texts)
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+\"?([^\s\";]+)", text, flags=re.M))
    lowest = highest = None
    for match in re.finditer(r"\b(MIN|MAX)_ROUTING_LAYER\b\s*(?:\??=|\))?\s*\"?(\w+)", text):
        if match.group(1) == "MIN":
            lowest = match.group(2)
        else:
            highest = match.group(2)
    for match in re.finditer(r"^\s*set_routing_layers\b[^\n]*-signal\s+(\S+)", text, flags=re.M):
        value = match.group(1).strip('"')
        if value.startswith("$"):
            value = variables.get(value.lstrip("$").strip("{}").lstrip(":"), "")
        if "-" in value:
            lowest, highest = value.split("-", 1)
    return lowest, highest


class Connectivity:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.driver = {}
        for net in design.nets.values():
            for component, pin in net.connections:
                if component is None:
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net.name] = (None, pin)
                    continue
                self.net_of[(component, pin)] = net.name
                cell = design.components[component].cell
                if pin in library.macros[cell].outputs:
                    self.driver[net.name] = (component, pin)

    def source(self, component, pin):
        return self.net_source(self.net_of.get((component, pin)))

    def net_source(self, net):
        """The instance output or input port behind a net, past buffers and inverter pairs.
        An odd number of inverters gives None."""
        inverted = False
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source = self.driver[net]
            cell = self.design.components[source[0]].cell if source[0] is not None else ""
            if source[0] is None or not (physical.BUFFER.match(cell) or physical.INVERTER.match(cell)):
                return None if inverted else source
            inverted ^= bool(physical.INVERTER.match(cell))
            net = self.net_of.get((source[0], "A"))
        return None


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, repeated")
    parser.add_argument("--settings", action="append", required=True, help="flow settings file, repeated")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--utilization", type=float, default=44.0, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=4.0, help="allowed distance from the target, in points")
    parser.add_argument("--keep-out", type=float, default=200.0, help="side of the square keep-out at the NE corner, um")
    parser.add_argument("--center-tolerance", type=float, default=0.05, help="mesh port centre off its edge centre, as a share of the edge")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--layers", default="met1-met5", help="routing layers the settings must give")
    parser.add_argument("--pending", help="pending list; a miss listed there under its key is reported as open")
    arguments = parser.parse_args()

    failures = []
    notes = []
    try:
        library = physical.read_library(arguments.lef)
        design = physical.read_design(arguments.layout)
        check(design, library, arguments, failures, notes)
    except (OSError, physical.LayoutError, netlist.NetlistError, KeyError, ValueError, IndexError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    # LISTED MISSES
    # A miss stays reported, but one that the pending list names under its key does not fail the run.
    listed = set()
    if arguments.pending:
        with open(arguments.pending) as pending:
            for line in pending:
                if line.strip() and not line.startswith("#"):
                    listed.add(line.split()[0])
    open_items = [failure for failure in failures if isinstance(failure, tuple) and failure[0] in listed]
    failures = [failure for failure in failures if failure not in open_items]

    for note in notes:
        print(note)
    for key, text in open_items:
        print(f"OPEN {text} (listed as {key})")
    for failure in failures:
        print(f"FAIL {failure[1] if isinstance(failure, tuple) else failure}")
    print("floorplan: " + ("FAIL" if failures else "OPEN" if open_items else "PASS"))
    return 1 if failures else 0


def check(design, library, arguments, failures, notes):
    units = design.units
    die = design.die
    layers = library.routing_layers()
    wanted_low, wanted_high = arguments.layers.split("-")
    if wanted_low not in layers or wanted_high not in layers:
        raise physical.LayoutError(f"routing layers {arguments.layers} are not in the LEF")
    below_top = layers[:layers.index(wanted_high)]
    routed_below_top = layers[layers.index(wanted_low):layers.index(wanted_high)]

    # OUTLINE
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    notes.append(f"outline             {width:.2f} x {height:.2f} um")
    if die[2] - die[0] != die[3] - die[1]:
        failures.append(f"outline is not square ({width:.2f} x {height:.2f} um)")
    if not design.rows:
        raise physical.LayoutError("the DEF has no rows")
    row_boxes = [physical.row_box(design, library, row) for row in design.rows]
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    notes.append(f"core                {core[0] / units:.2f} {core[1] / units:.2f} {core[2] / units:.2f} {core[3] / units:.2f} um")

    # KEEP-OUT
    side = round(arguments.keep_out * units)
    keep_out = (die[2] - side, die[3] - side, die[2], die[3])
    intruders = []
    macros = []
    cell_area = 0
    for component in design.components.values():
        macro = library.macros[component.cell]
        if component.status not in ("PLACED", "FIXED", "COVER"):
            failures.append(f"{component.name} is not placed")
            continue
        box = physical.component_box(design, library, component)
        if physical.overlap(box, keep_out):
            intruders.append(component.name)
        if macro.kind.startswith("BLOCK"):
            macros.append((component, box))
        elif macro.kind.startswith("CORE") and not macro.kind.startswith("CORE SPACER"):
            cell_area += area(box)
    rows_inside = [row[0] for row, box in zip(design.rows, row_boxes) if physical.overlap(box, keep_out)]
    pins_inside = [pin.name for pin in design.pins.values() if physical.overlap(
        (pin.x - 1, pin.y - 1, pin.x + 1, pin.y + 1), keep_out)]
    wires_inside = []
    for net in design.nets.values():
        for layer, start, end, width_value in net.wires:
            if layer in below_top and physical.overlap(
                    (min(start[0], end[0]) - 1, min(start[1], end[1]) - 1, max(start[0], end[0]) + 1, max(start[1], end[1]) + 1), keep_out):
                wires_inside.append(net.name)
                break
        else:
            for via, point in net.vias:
                if physical.overlap((point[0] - 1, point[1] - 1, point[0] + 1, point[1] + 1), keep_out):
                    wires_inside.append(f"{net.name} ({via})")
                    break
    for name, layer, start, end, width_value in design.special_shapes:
        if layer in below_top or width_value == "via":
            # Special wires end at their points, as the layout tools read them.
            half = width_value // 2 if isinstance(width_value, int) else 0
            across_x = half if start[0] == end[0] else 0
            across_y = half if start[1] == end[1] else 0
            box = (min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                   max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y)
            if physical.overlap(box, keep_out):
                wires_inside.append(f"{name} ({layer})")
    blocked = [layer for layer in routed_below_top
               if covered([blockage[2] for blockage in design.blockages if blockage[1] == layer], keep_out)]
    unblocked = [layer for layer in routed_below_top if layer not in blocked]
    notes.append(f"keep-out            {keep_out[0] / units:.0f} {keep_out[1] / units:.0f} {keep_out[2] / units:.0f} {keep_out[3] / units:.0f} um, "
                 f"{len(intruders)} cells, {len(rows_inside)} rows, {len(pins_inside)} pins, {len(wires_inside)} wires, "
                 f"routing blocked on {' '.join(blocked) or 'no layer'}")
    if intruders:
        failures.append(f"{len(intruders)} cells in the keep-out, such as {intruders[0]}")
    if rows_inside:
        failures.append(f"{len(rows_inside)} rows reach into the keep-out, such as {rows_inside[0]}")
    if pins_inside:
        failures.append(f"{len(pins_inside)} pins in the keep-out, such as {pins_inside[0]}")
    if wires_inside:
        failures.append(f"{len(wires_inside)} wires below met5 in the keep-out, such as {wires_inside[0]}")
    if unblocked:
        failures.append(f"no routing blockage over the keep-out on {' '.join(unblocked)}")

    # UTILIZATION
    macro_area = sum(area(clip(box, core)) for _, box in macros)
    free = area(core) - macro_area - area(clip(keep_out, core))
    utilization = 100.0 * cell_area / free
    notes.append(f"utilization         {utilization:.1f}% ({cell_area / units ** 2:.0f} um2 of cells in {free / units ** 2:.0f} um2), "
                 f"target {arguments.utilization:g}% within {arguments.tolerance:g} points")
    if abs(utilization - arguments.utilization) > arguments.tolerance:
        failures.append(("floorplan_utilization", f"utilization {utilization:.1f}% is off the target {arguments.utilization:g}%"))

    # MACROS
    for component, box in macros:
        if component.orient in TURNED_ORIENTATIONS:
            bars = []
            for net, inset, end_inset in BAR_STRAPS:
                for bar_y in (box[1] + inset * units, box[3] - inset * units):
                    bars.append((net, bar_y, box[0] + end_inset * units, box[2] - end_inset * units))
                    strapped = any(
                        shape_net == net and layer == "met5" and width != "via" and start[1] == end[1]
                        and abs(start[1] - bar_y) <= 0.01 * units
                        and min(start[0], end[0]) <= box[0] + end_inset * units and max(start[0], end[0]) >= box[2] - end_inset * units
                        for shape_net, layer, start, end, width in design.special_shapes)
                    if not strapped:
                        failures.append(f"macro {component.name} is turned ({component.orient}) without a met5 strap "
                                        f"along its {net} bar at y {bar_y / units:.2f}")
            # Every supply via inside a turned macro must stand on one of its bars.
            for shape_net, via, point, _, width in design.special_shapes:
                if width != "via" or not (box[0] < point[0] < box[2] and box[1] < point[1] < box[3]):
                    continue
                on_bar = any(shape_net == net and abs(point[1] - bar_y) <= (BAR_HALF_WIDTH - VIA_HALF_WIDTH) * units
                             and start + VIA_HALF_WIDTH * units <= point[0] <= end - VIA_HALF_WIDTH * units
                             for net, bar_y, start, end in bars)
                if not on_bar:
                    failures.append(f"macro {component.name}: {shape_net} via {via} at {point[0] / units:.2f} "
                                    f"{point[1] / units:.2f} stands off its bars")
        elif component.orient not in MACRO_ORIENTATIONS:
            failures.append(f"macro {component.name} has orientation {component.orient}")
        if component.status != "FIXED":
            failures.append(f"macro {component.name} is {component.status}, not FIXED")
        if clip(box, core) != box:
            failures.append(f"macro {component.name} leaves the core")
    for index, (first, first_box) in enumerate(macros):
        for second, second_box in macros[index + 1:]:
            if physical.overlap(first_box, second_box):
                failures.append(f"macros {first.name} and {second.name} overlap")
    notes.append(f"macros              {len(macros)}, orientations {' '.join(sorted({component.orient for component, _ in macros})) or '-'}")

    # PIN SIDES
    centre = {"N": (die[0] + die[2]) / 2, "S": (die[0] + die[2]) / 2, "E": (die[1] + die[3]) / 2, "W": (die[1] + die[3]) / 2}
    spans = {}
    misplaced = []
    for pin in design.pins.values():
        if pin.status not in ("PLACED", "FIXED", "COVER"):
            failures.append(f"pin {pin.name} is not placed")
            continue
        distances = {"W": pin.x - die[0], "E": die[2] - pin.x, "S": pin.y - die[1], "N": die[3] - pin.y}
        edge = min(distances, key=distances.get)
        for pattern, wanted, centred in SIDES:
            if pattern.match(pin.name):
                if edge != wanted:
                    misplaced.append(f"{pin.name} on {edge}, wanted {wanted}")
                if centred:
                    position = pin.x if wanted in ("N", "S") else pin.y
                    low, high = spans.get(pattern.pattern, (position, position))
                    spans[pattern.pattern] = (min(low, position), max(high, position))
                break
    if misplaced:
        failures.append(f"{len(misplaced)} pins on the wrong edge, such as {misplaced[0]}")
    for pattern, wanted, centred in SIDES:
        if not centred:
            continue
        if pattern.pattern not in spans:
            failures.append(f"no pin matches {pattern.pattern}")
            continue
        low, high = spans[pattern.pattern]
        edge_length = (die[2] - die[0]) if wanted in ("N", "S") else (die[3] - die[1])
        offset = ((low + high) / 2 - centre[wanted]) / edge_length
        notes.append(f"port {pattern.pattern[1:]:<15} edge {wanted}, {low / units:.1f} to {high / units:.1f} um, centre off by {100 * offset:+.1f}% of the edge")
        if abs(offset) > arguments.center_tolerance:
            failures.append(f"port {pattern.pattern[1:]} is not centred on its edge ({100 * offset:+.1f}%)")

    # SCAN CHAINS
    chains = netlist.read_chains(arguments.chains)
    wanted_chains = set(range(arguments.chain_count))
    if set(chains) != wanted_chains:
        failures.append(f"chains {sorted(chains)} in {arguments.chains}, wanted 0 to {arguments.chain_count - 1}")
    links = Connectivity(design, library)
    listed = set()
    broken = []
    for chain, names in sorted(chains.items()):
        previous = (None, f"scan_in_i[{chain}]")
        for name in names:
            if name not in design.components:
                broken.append(f"chain {chain}: {name} is not in the layout")
                previous = None
                continue
            listed.add(name)
            source = links.source(name, "D" if LOCKUP.match(design.components[name].cell) else "SCD")
            if previous is not None and source != previous:
                broken.append(f"chain {chain}: {name} is fed by {source}, wanted {previous}")
            previous = (name, "Q")
        for index, name in enumerate(names):
            first = FIRST_STAGE.match(name)
            if first and (index + 1 == len(names) or not names[index + 1].startswith(f"{first.group(1)}[1]")):
                broken.append(f"chain {chain}: synchronizer stage {name} is not followed by its second stage")
        port = f"scan_out_o[{chain}]"
        pin = design.pins.get(port)
        source = links.net_source(pin.net) if pin is not None else None
        if previous is not None and source != previous:
            broken.append(f"chain {chain}: {port} is driven by {source}, wanted {previous}")
        notes.append(f"chain {chain:2d}            {len(names)} cells")
    scan_flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component.cell)}
    unlisted = scan_flops - listed
    if broken:
        failures.extend(broken[:20])
    if unlisted:
        failures.append(f"{len(unlisted)} scan flops are on no chain, such as {sorted(unlisted)[0]}")
    notes.append(f"scan flops          {len(scan_flops)}, {len(scan_flops & listed)} on chains")

    # ROUTING LAYERS
    lowest, highest = settings_layers(arguments.settings)
    notes.append(f"routing layers      {lowest or '?'} to {highest or '?'} in {' '.join(arguments.settings)}")
    if (lowest, highest) != (wanted_low, wanted_high):
        failures.append(f"flow settings give routing layers {lowest} to {highest}, wanted {wanted_low} to {wanted_high}")
    high_wires = {net.name for net in design.nets.values() for layer, *_ in net.wires
                  if layer in layers and layers.index(layer) > layers.index(wanted_high)}
    if high_wires:
        failures.append(f"{len(high_wires)} nets routed above {wanted_high}")


if __name__ == "__main__":
    sys.exit(main())
