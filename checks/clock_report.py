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
    parser.add_argument("--access", type=float, default=10.0, help="um of wire off the trunk layers allowed per pin of a trunk net")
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
        design = physical.read_design(arguments.layout)
        units = design.units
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
            off_trunk = sum(length for (layer, taper), length in per_layer.items() if layer not in trunk_layers or taper)
            pins = len(net.connections)
            rule = design.rules.get(net.rule) if net.rule else None
            faults = []
            if not net.wires:
                faults.append("not routed")
            if off_trunk > arguments.access * pins:
                faults.append(f"{off_trunk:.0f} um off {'/'.join(trunk_layers)}")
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
            rows.append([name, node["port"], used or "-", net.rule or "-", " ".join(widths) or "-", "; ".join(faults) or "ok"])
            if faults:
                failures.append(f"trunk {name}: {'; '.join(faults)}")
        if not trunk_count:
            failures.append("no clock trunk net found")
        defaults = ", ".join(f"{layer} {library.layers[layer].width:.2f}/{library.layers[layer].spacing:.2f} um" for layer in trunk_layers)
        report += ["Clock trunks", "------------", "",
                   f"Every clock net above the last buffer level ({trunk_count} nets) must run on {' and '.join(trunk_layers)} "
                   f"at {arguments.factor:g} times the default width and spacing ({defaults}). Up to {arguments.access:g} um "
                   "per pin may run on other layers or at default width to reach the pins.", ""]
        report += table(["net", "clock", "wire by layer (um)", "rule", "width/spacing (um)", "result"], rows)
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
