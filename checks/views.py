#!/usr/bin/env python3
import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import shlex
import subprocess
import sys
import time

import netlist

ROLES = {"ss": "slow", "tt": "typical", "ff": "fast"}
CHECKS = {"slow": ["max"], "typical": ["max", "min"], "fast": ["min"]}
CHECK_NAMES = {"max": "setup", "min": "hold"}
CLOCK_PORTS = {"clk_i", "clk_cfg_i"}
SUPPLY_PINS = {"VPWR": "POWER", "VGND": "GROUND"}
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_DRAWING = 20
GDS_PIN = 16
GDS_LABEL = 5

MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|(Warning|Error):)")
ERROR = re.compile(r"^\s*(\[ERROR\b|Error:)")
# The fill and tap cells have a layout but no Liberty view, so they link without timing.
PHYSICAL_CELL = re.compile(r"\bsky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+\b")
PORT_NAME = re.compile(r"[A-Za-z_]\w*(?:\[\d+\])?")
UNUSED_KINDS = ("unread inputs", "inputs held by the mode", "tied outputs")


class Session:
    def __init__(self, name, environment):
        self.name = name
        self.environment = environment
        self.returncode = None
        self.seconds = 0.0
        self.log = ""
        self.out = ""

    def lines(self):
        with open(self.out) as handle:
            return [line.split() for line in handle if line.strip()]

    def log_lines(self):
        with open(self.log, errors="replace") as handle:
            return handle.read().splitlines()


def run(session, shell, script, work, timeout):
    session.log = os.path.join(work, session.name + ".log")
    session.out = os.path.join(work, session.name + ".txt")
    if os.path.exists(session.out):
        os.remove(session.out)
    environment = dict(os.environ, VIEWS_OUT=session.out, **session.environment)
    start = time.monotonic()
    with open(session.log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(shell) + [script], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            session.returncode = result.returncode
        except subprocess.TimeoutExpired:
            session.returncode = f"timeout after {timeout} s"
        except OSError as error:
            session.returncode = str(error)
    session.seconds = time.monotonic() - start
    return session


def session_fault(session):
    """A line naming why a session gave no result, or None."""
    if session.returncode == 0 and os.path.exists(session.out):
        return None
    lines = session.log_lines()
    errors = [line for line in lines if ERROR.match(line)]
    last = errors[-1] if errors else (lines or ["no output"])[-1]
    return f"{session.name}: session ended with {session.returncode}: {last.strip()}"


def messages(session, skipped=("check_setup", "no_input_delay")):
    """(section, line) of every warning and error in a session's log, outside the check sections."""
    found = []
    inside = None
    for line in session.log_lines():
        marker = re.match(r"^VIEWS (BEGIN|END) (\S+)", line)
        if marker:
            inside = marker.group(2) if marker.group(1) == "BEGIN" else None
        elif inside not in skipped and MESSAGE.match(line):
            found.append((inside, line.strip()))
    return found


def section(session, name):
    """Lines printed between a session's markers of that name."""
    lines = []
    inside = False
    for line in session.log_lines():
        if line.startswith(f"VIEWS BEGIN {name}"):
            inside = True
        elif line.startswith(f"VIEWS END {name}"):
            inside = False
        elif inside:
            lines.append(line)
    return lines


def setup_warnings(lines):
    """check_setup's warnings, each with the objects listed under it."""
    warnings = []
    for line in lines:
        if MESSAGE.match(line):
            warnings.append([line.strip(), []])
        elif line.startswith("  ") and warnings:
            warnings[-1][1].append(line.strip())
    return warnings


def pins_of(lines):
    """{name: (direction, use, [(layer, box)])} from pin lines."""
    pins = {}
    for words in lines:
        if words[0] != "pin":
            continue
        name, direction, use = words[1:4]
        entry = pins.setdefault(name, (direction, use, []))
        if words[4] != "none":
            entry[2].append((words[4], tuple(float(value) for value in words[5:9])))
    return pins


def edges_of(box, width, height):
    edges = []
    if box[1] <= 0.0:
        edges.append("S")
    if box[3] >= height:
        edges.append("N")
    if box[0] <= 0.0:
        edges.append("W")
    if box[2] >= width:
        edges.append("E")
    return edges


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bus_ranges(names):
    """Port bits written as buses with ranges, such as axi_wdata_i[31:8]."""
    bits = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            bits.setdefault(name, [])
    text = []
    for base, numbers in sorted(bits.items()):
        if not numbers:
            text.append(base)
            continue
        numbers.sort(reverse=True)
        run = [numbers[0], numbers[0]]
        for number in numbers[1:] + [None]:
            if number is not None and number == run[1] - 1:
                run[1] = number
                continue
            text.append(f"{base}[{run[0]}]" if run[0] == run[1] else f"{base}[{run[0]}:{run[1]}]")
            if number is not None:
                run = [number, number]
    return " ".join(text)


def write_wrapper(path, cell, ports, reference_register):
    """A top with the block's ports, each joined to the pin of the same name on one instance of the
    cell, and a stand-in for the block's budget reference register on each clock."""
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, set()])[1].add(bit)
    with open(path, "w") as handle:
        handle.write(f"module views_top ({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if None not in bits else ""
            handle.write(f"  {direction} {width}{base};\n")
        connections = ",\n    ".join(f".{base}({base})" for base in buses)
        handle.write(f"  {cell} u_block (\n    {connections});\n")
        for clock in sorted(CLOCK_PORTS):
            handle.write(f"  {reference_register} u_reference_{clock} (.CLK({clock}), .D(1'b0), .Q());\n")
        handle.write("endmodule\n")


# LAYOUT TERMINALS AGAINST THE NETLIST
def check_layout(layout, ports, report, faults):
    terminals = pins_of(layout.lines())
    signal = {name for name, entry in terminals.items() if entry[1] == "SIGNAL"}
    report.append(f"routed database: {len(signal)} signal terminals, netlist: {len(ports)} ports")
    for name in sorted(set(ports) ^ signal):
        where = "netlist" if name in ports else "routed database"
        faults.append(f"layout: {name} is only in the {where}")


# ABSTRACT AGAINST THE LAYOUT
def check_abstract(abstract, layout, ports, arguments, report, faults):
    lines = abstract.lines()
    master = next((words for words in lines if words[0] == "master"), None)
    if master is None or master[1] == "none":
        faults.append(f"abstract: no macro {arguments.cell} after reading the LEF files")
        return
    die = next(words for words in layout.lines() if words[0] == "die")
    die_width = float(die[3]) - float(die[1])
    die_height = float(die[4]) - float(die[2])
    width, height = float(master[3]), float(master[4])
    report.append(f"macro {master[1]}: class {master[2]}, {width:.3f} x {height:.3f} um; "
                  f"routed die {die_width:.3f} x {die_height:.3f} um")
    if master[2] != "BLOCK":
        faults.append(f"abstract: macro class {master[2]}, wanted BLOCK")
    if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
        faults.append(f"abstract: size {width} x {height} um, routed die {die_width} x {die_height} um")

    # Pins
    pins = pins_of(lines)
    terminals = pins_of(layout.lines())
    signal = {name for name, (direction, use, boxes) in pins.items() if use == "SIGNAL"}
    for port, direction in sorted(ports.items()):
        if port not in pins:
            faults.append(f"abstract: no PIN for port {port}")
            continue
        lef_direction, use, boxes = pins[port]
        if lef_direction.lower() != direction:
            faults.append(f"abstract: PIN {port} is {lef_direction}, the netlist's port is {direction}")
        if not boxes:
            faults.append(f"abstract: PIN {port} has no shape")
        if port not in terminals:
            faults.append(f"abstract: PIN {port} has no terminal in the routed database")
        elif sorted(terminals[port][2]) != sorted(boxes):
            faults.append(f"abstract: PIN {port} {boxes} differs from the routed terminal {terminals[port][2]}")
        for layer, box in boxes:
            for edge in edges_of(box, width, height):
                if layer != arguments.edge_layers[edge]:
                    faults.append(f"abstract: PIN {port} on the {edge} edge is on {layer}, wanted {arguments.edge_layers[edge]}")
    for name in sorted(signal - set(ports)):
        faults.append(f"abstract: PIN {name} is no port of the netlist")
    for name in sorted(set(terminals) - set(pins)):
        faults.append(f"abstract: routed terminal {name} has no PIN")
    for name, use in SUPPLY_PINS.items():
        if name not in pins or pins[name][1] != use or not pins[name][2]:
            faults.append(f"abstract: no {use} pin {name} with a shape")
        else:
            layers = sorted({layer for layer, box in pins[name][2]})
            report.append(f"supply pin {name}: {use}, {len(pins[name][2])} shapes on {', '.join(layers)}")
    edges = {}
    for name in signal:
        for layer, box in pins[name][2]:
            for edge in edges_of(box, width, height) or ["inside"]:
                edges.setdefault((edge, layer), set()).add(name)
    report.append("signal pins by edge and layer: " + ", ".join(
        f"{edge} {layer} {len(names)}" for (edge, layer), names in sorted(edges.items())))

    # Obstructions over the keep-out
    keep_out = (width - arguments.keep_out, height - arguments.keep_out, width, height)
    counts = {}
    blocked = {}
    for words in lines:
        if words[0] == "obstruction":
            layer = words[1]
            counts[layer] = counts.get(layer, 0) + 1
            if layer in arguments.keep_out_layers and overlaps(tuple(float(value) for value in words[2:6]), keep_out):
                blocked[layer] = blocked.get(layer, 0) + 1
    report.append("obstruction shapes on routing layers: " + ", ".join(
        f"{layer} {count}" for layer, count in sorted(counts.items())))
    for layer, count in sorted(blocked.items()):
        faults.append(f"abstract: {count} {layer} obstruction shapes over the {arguments.keep_out:g} um keep-out")
    if not blocked:
        report.append(f"no obstruction on {', '.join(arguments.keep_out_layers)} over the {arguments.keep_out:g} um keep-out")

    # Dummy top
    instance = next((words for words in lines if words[0] == "instance"), None)
    if instance is None:
        faults.append("abstract: the dummy top has no instance of the block")
        return
    report.append(f"dummy top: instance {instance[1]} of {instance[2]}, {instance[3]}, box {' '.join(instance[4:8])} um, "
                  f"{instance[9]} pins, {instance[11]} joined to supply nets")
    if instance[3] != "PLACED" or int(instance[11]) != len(SUPPLY_PINS):
        faults.append(f"abstract: the block in the dummy top is {instance[3]} with {instance[11]} supply pins joined")


# GDS
def check_gds(path, cell, abstract, report, faults):
    try:
        import klayout.db as db
    except ImportError as error:
        faults.append(f"gds: cannot read {path}: {error}")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        faults.append(f"gds: top cells {tops}, wanted {cell}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    report.append(f"top cell {cell}: box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    master = next(words for words in abstract.lines() if words[0] == "master")
    if abs(box.width() - float(master[3])) > 0.0005 or abs(box.height() - float(master[4])) > 0.0005:
        faults.append(f"gds: top cell is {box.width():.3f} x {box.height():.3f} um, the abstract {master[3]} x {master[4]} um")

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    def labels(layer):
        index = layout.find_layer(layer, GDS_LABEL)
        if index is None:
            return set()
        return {shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts)}

    targets = {}
    for name, (direction, use, boxes) in sorted(pins_of(abstract.lines()).items()):
        for layer, (x0, y0, x1, y1) in boxes:
            number = GDS_LAYERS.get(layer)
            if number is None:
                faults.append(f"gds: no GDS layer known for {layer} of pin {name}")
                continue
            target = db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))
            targets.setdefault(number, []).append((name, target))

    # One boolean for each layer and datatype, since the drawing layers hold over 100,000 shapes.
    missing = {"pin shape": set(), "drawing shape": set(), "label": set()}
    shapes = 0
    for number, named in targets.items():
        found_labels = labels(number)
        wanted = db.Region()
        for name, target in named:
            wanted.insert(target)
            shapes += 1
            if name not in found_labels:
                missing["label"].add(name)
        for kind, datatype in (("pin shape", GDS_PIN), ("drawing shape", GDS_DRAWING)):
            uncovered = wanted - region(number, datatype)
            if uncovered.is_empty():
                continue
            for name, target in named:
                if not uncovered.interacting(db.Region(target)).is_empty():
                    missing[kind].add(name)
    report.append(f"every one of the abstract's {shapes} pin shapes looked up on the pin datatype ({GDS_PIN}), "
                  f"the drawing datatype ({GDS_DRAWING}) and for a label ({GDS_LABEL})")
    for kind, names in missing.items():
        if names:
            faults.append(f"gds: {len(names)} pins without a {kind}, such as {sorted(names)[0]}")


# LIBERTY AGAINST THE NETLIST
def check_liberty(corner, path, session, ports, port_use, async_inputs, faults):
    """Counts of pins by their arcs, the pins without arcs by kind, and arc sets by clock."""
    with open(path) as handle:
        head = handle.read(4096)
    wanted = re.search(r"_(n?)(\d+)C_(\d)v(\d+)$", corner)
    for key, value in (("nom_temperature", float(wanted.group(2)) * (-1 if wanted.group(1) else 1)),
                       ("nom_voltage", float(f"{wanted.group(3)}.{wanted.group(4)}"))):
        found = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", head, re.M)
        if not found:
            faults.append(f"{corner} Liberty: no {key}")
        elif abs(float(found.group(1)) - value) > 1e-6:
            faults.append(f"{corner} Liberty: {key} {float(found.group(1)):g}, wanted {value:g}")
    lines = session.lines()
    library = next((words[1] for words in lines if words[0] == "library"), None)
    cell = next((words[1] for words in lines if words[0] == "cell"), None)
    if cell in (None, "none"):
        faults.append(f"{corner} Liberty: no cell in the library")
        return None
    if library != f"{cell}_{corner}":
        faults.append(f"{corner} Liberty: library {library}, wanted {cell}_{corner}")
    pins = {words[1]: (words[2], words[3] == "1") for words in lines if words[0] == "pin"}
    arcs = {}
    for words in lines:
        if words[0] == "arc":
            arcs.setdefault(words[1], {}).setdefault(words[3], set()).add(words[2])
    for port, direction in sorted(ports.items()):
        if port not in pins:
            faults.append(f"{corner} Liberty: no pin {port}")
        elif pins[port][0] != direction:
            faults.append(f"{corner} Liberty: pin {port} is {pins[port][0]}, the netlist's port is {direction}")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{corner} Liberty: pin {name} is no port of the netlist")
    clocks = sorted(name for name, (direction, clock) in pins.items() if clock)
    if clocks != sorted(CLOCK_PORTS):
        faults.append(f"{corner} Liberty: clock pins {clocks}, wanted {sorted(CLOCK_PORTS)}")

    # Inputs need setup and hold, outputs a clock-to-output arc. A pin without arcs must be an
    # input that nothing reads or that the mode holds, or an output tied to a constant.
    counts = {"setup and hold": 0, "setup only": 0, "clock to output": 0}
    unused = {kind: [] for kind in UNUSED_KINDS}
    related = {}
    for name, (direction, clock) in sorted(pins.items()):
        if clock:
            continue
        roles = arcs.get(name, {})
        for sources in roles.values():
            for source in sources:
                related[source] = related.get(source, 0) + 1
        loads, logic = port_use.get(name, (None, None))
        if direction == "input" and "setup" in roles and "hold" in roles:
            counts["setup and hold"] += 1
        elif direction == "input" and "setup" in roles and name in async_inputs:
            counts["setup only"] += 1
        elif direction == "output" and "Reg_Clk_to_Q" in roles:
            counts["clock to output"] += 1
        elif not roles and direction == "input" and loads == 0:
            unused["unread inputs"].append(name)
        elif not roles and direction == "input" and logic in ("0", "1"):
            unused["inputs held by the mode"].append(name)
        elif not roles and direction == "output" and logic in ("0", "1"):
            unused["tied outputs"].append(name)
        else:
            faults.append(f"{corner} Liberty: {direction} {name} has arcs {sorted(roles) or 'none'}")
    return counts, unused, related


# MODE CONSTRAINTS
def check_constraints(mode, session, async_inputs, judged, report, faults):
    warnings = setup_warnings(section(session, "check_setup"))
    for warning, objects in warnings:
        text = f"{warning} {' '.join(objects[:4])}{' ...' if len(objects) > 4 else ''}"
        if judged:
            faults.append(f"{mode} SDC: {text}")
        else:
            report.append(f"{mode}: not judged: {text}")
    bounded = []
    for warning, objects in setup_warnings(section(session, "no_input_delay")):
        for name in objects:
            if name in async_inputs:
                bounded.append(name)
            elif judged:
                faults.append(f"{mode} SDC: {name} has no port delay ({warning})")
            else:
                report.append(f"{mode}: not judged: {name} has no port delay")
    summary = "clean" if not warnings else f"{len(warnings)} warnings"
    if bounded:
        summary += "; without a port delay, bounded by set_max_delay: " + " ".join(sorted(bounded))
    report.append(f"{mode}: check_setup {summary}")


def paths_of(session):
    """{(port, check): figures in ns, or None where no path was found}, in the order of the ports."""
    with open(session.out) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    paths = {}
    for match in re.finditer(r"^path (\S+) (\S+) (.*)\n", text, re.M):
        port, check, figures = match.group(1), match.group(2), match.group(3).split()
        if figures[0] == "none":
            paths[(port, check)] = None
            continue
        detail = decoder.raw_decode(text, match.end())[0]["checks"][0]
        slack, arrival, required, port_arrival, crpr = (float(value) * 1e9 for value in figures)
        paths[(port, check)] = {"slack": slack, "arrival": arrival, "required": required,
                                "port_arrival": port_arrival, "crpr": crpr, "type": detail["type"]}
    return paths


def read_latency(path, corner, faults):
    """[clock pin, early, late] of the budget reference of each clock in a latency view, flat."""
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    header = rows[0] if rows else []
    if header[-2:] != ["reference_early_ns", "reference_late_ns"]:
        faults.append(f"{corner} latency: no budget reference in {path}")
        return []
    references = {}
    for words in rows[1:]:
        if len(words) != len(header) or words[2] != corner:
            faults.append(f"{corner} latency: line '{' '.join(words)}' does not fit the header or the corner")
            continue
        references[words[1]] = [words[1], words[-2], words[-1]]
    for pin in sorted(CLOCK_PORTS - set(references)):
        faults.append(f"{corner} latency: no line for clock pin {pin}")
    return [value for pin in sorted(references) for value in references[pin]]


# PORT TIMING OF THE MODEL AGAINST THE BLOCK
def compare_timing(corner, block, model, tolerance, rows, faults):
    """Both sides count the port budgets from the block's reference arrival and carry the
    space-grade derates, the block in its session and the model in its arcs. A reset's bound has
    no clock latency on either side. The block's port paths share part of the clock tree with its
    reference register, and the block's slack takes back the derates' pessimism on that shared
    part. No path at the top shares a clock path with the block's reference register, so the
    model has no such credit, and the residual is the difference less that credit."""
    block_paths = paths_of(block)
    model_paths = paths_of(model)
    for (port, check), block_path in block_paths.items():
        model_path = model_paths.get((port, check))
        row = {"port": port, "corner": corner, "check": CHECK_NAMES[check], "block": None, "model": None,
               "crpr": None, "residual": None, "note": ""}
        rows.append(row)
        if block_path is None and model_path is None:
            row["note"] = "no path in either"
            continue
        if block_path is None or model_path is None:
            side = "block" if block_path is None else "model"
            row["note"] = f"no path in the {side}"
            faults.append(f"timing: {port} {CHECK_NAMES[check]} at {corner}: no path in the {side}")
            continue
        row["block"] = block_path["slack"]
        row["model"] = model_path["slack"]
        # The tool gives the credit as it moves the required time, which is the slack's own sign for
        # setup and the opposite for hold.
        row["crpr"] = block_path["crpr"] if check == "max" else -block_path["crpr"]
        row["residual"] = block_path["slack"] - row["crpr"] - model_path["slack"]
        if block_path["type"] == "path_delay":
            row["note"] = "set_max_delay"
        if abs(row["residual"]) > tolerance:
            row["note"] = "OVER, model looser" if row["residual"] < 0 else "OVER"
            faults.append(f"timing: {port} {CHECK_NAMES[check]} at {corner}: model and block differ by "
                          f"{row['residual']:+.3f} ns, tolerance {tolerance:.3f}")


def timing_table(rows, tolerance):
    def figure(value, sign=False):
        if value is None:
            return "-"
        value = round(value, 3) + 0.0
        return f"{value:+.3f}" if sign else f"{value:.3f}"
    header = f"{'port':22} {'corner':13} {'check':5} {'block':>7} {'crpr':>6} {'model':>7} {'residual':>8}  note"
    lines = [header, "-" * len(header)]
    for row in rows:
        lines.append(f"{row['port']:22} {row['corner']:13} {row['check']:5} {figure(row['block']):>7} "
                     f"{figure(row['crpr']):>6} {figure(row['model']):>7} {figure(row['residual'], True):>8}  {row['note']}")
    return lines + [
        "",
        "Slacks in ns, with the functional constraints less the port drivers. The block is the routed",
        "netlist with the hand-off SPEF and the space-grade derates. crpr is the block's credit for the",
        "clock path that a port path shares with the reference register, which no path at the top has.",
        "The model is a wrapper around the Liberty cell with no derate on it, its clock pins at the",
        "clock's edge and the port budgets counted from the reference arrival of the latency view.",
        "residual is block less crpr less model, so a negative one is a model looser than the block.",
        f"It is judged against {tolerance:.3f} ns.",
    ]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back as the top will and compares them with the routed block.")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--cell", default="mesh_router")
    parser.add_argument("--layout", required=True, help="routed database")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF, in reading order")
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--cell-liberty", required=True, help="cell Liberty, {corner} standing for the corner's name")
    parser.add_argument("--model-sdc", required=True, help="functional SDC without port drivers, from which the models were written")
    parser.add_argument("--corner", action="append", required=True, help="corner such as ss_100C_1v60, repeated")
    parser.add_argument("--parasitics", help="sign-off's extraction, one SPEF per corner, which the hand-off SPEF must equal")
    parser.add_argument("--port", action="append", required=True, help="port whose paths are compared, repeated")
    parser.add_argument("--tolerance", type=float, required=True, help="ns between the slacks of model and block")
    parser.add_argument("--reference-register", required=True,
                        help="flop that stands in for the block's budget reference register beside the model")
    parser.add_argument("--async-input", action="append", default=[], help="input bounded by set_max_delay alone, repeated")
    parser.add_argument("--edge-layer", action="append", required=True, help="EDGE:LAYER such as N:met4, repeated")
    parser.add_argument("--keep-out", type=float, required=True, help="side of the square keep-out at the NE corner, um")
    parser.add_argument("--keep-out-layers", default="met1,met2,met3,met4")
    parser.add_argument("--shell", required=True, help="command line of the layout tool's shell")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts, logs and results")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    arguments.edge_layers = dict(item.split(":") for item in arguments.edge_layer)
    arguments.keep_out_layers = arguments.keep_out_layers.split(",")
    return arguments


def sessions_for(arguments, view, wrapper, references):
    # One corner or mode in each, since the timer mixes the delays of corners loaded together.
    lef = " ".join(arguments.lef)
    slow_cells = arguments.cell_liberty.format(corner=next(corner for corner in arguments.corner if corner.startswith("ss")))
    sessions = [
        Session("layout", {"VIEWS_STEP": "layout", "VIEWS_LAYOUT": arguments.layout}),
        Session("abstract", {"VIEWS_STEP": "abstract", "VIEWS_LEF": f"{lef} {view['abstract']}", "VIEWS_CELL": arguments.cell}),
    ]
    for mode in ("func", "shift"):
        sessions.append(Session(f"sdc_{mode}", {
            "VIEWS_STEP": "sdc", "SIGNOFF_ROLE": "slow", "VIEWS_SDC": view[mode], "VIEWS_LEF": lef,
            "VIEWS_LIBERTY": f"{slow_cells} {arguments.sram_liberty}", "VIEWS_NETLIST": view["netlist"],
            "VIEWS_TOP": arguments.cell}))
    for corner in arguments.corner:
        role = ROLES[corner[:2]]
        liberty = f"{arguments.cell_liberty.format(corner=corner)} {arguments.sram_liberty}"
        timing = {"VIEWS_STEP": "timing", "SIGNOFF_ROLE": role, "VIEWS_SDC": arguments.model_sdc,
                  "VIEWS_PORTS": " ".join(arguments.port), "VIEWS_CHECKS": " ".join(CHECKS[role]), "VIEWS_LIBERTY": liberty,
                  "VIEWS_ASYNC_INPUTS": " ".join(arguments.async_input)}
        sessions += [
            Session(f"liberty_{corner}", {"VIEWS_STEP": "liberty", "VIEWS_MODEL": view[f"{corner} Liberty"],
                                          "VIEWS_CELL": arguments.cell}),
            Session(f"block_{corner}", dict(timing, VIEWS_LEF=lef, VIEWS_NETLIST=view["netlist"], VIEWS_TOP=arguments.cell,
                                            VIEWS_SPEF=view[f"{corner} SPEF"])),
            Session(f"model_{corner}", dict(timing, VIEWS_LEF=f"{lef} {view['abstract']}", VIEWS_MODEL=view[f"{corner} Liberty"],
                                            VIEWS_NETLIST=wrapper, VIEWS_TOP="views_top", VIEWS_SPEF="", VIEWS_CELL=arguments.cell,
                                            VIEWS_REFERENCE=" ".join(references[corner]))),
        ]
    return sessions


def main():
    arguments = parse_arguments()
    started = time.monotonic()
    faults = []

    # INPUTS
    view = {
        "abstract": os.path.join(arguments.views, f"{arguments.cell}.lef"),
        "netlist": os.path.join(arguments.views, f"{arguments.cell}.v"),
        "gds": os.path.join(arguments.views, f"{arguments.cell}.gds"),
        "func": os.path.join(arguments.views, f"{arguments.cell}_func.sdc"),
        "shift": os.path.join(arguments.views, f"{arguments.cell}_shift.sdc"),
    }
    for corner in arguments.corner:
        view[f"{corner} Liberty"] = os.path.join(arguments.views, f"{arguments.cell}_{corner}.lib")
        view[f"{corner} SPEF"] = os.path.join(arguments.views, f"{arguments.cell}_{corner}.spef")
        view[f"{corner} latency"] = os.path.join(arguments.views, f"{arguments.cell}_{corner}_latency.txt")
    inputs = dict(view, layout=arguments.layout, sram_liberty=arguments.sram_liberty, model_sdc=arguments.model_sdc)
    inputs.update({f"LEF {lef}": lef for lef in arguments.lef})
    inputs.update({f"{corner} cells": arguments.cell_liberty.format(corner=corner) for corner in arguments.corner})
    faults += [f"missing {name}: {path}" for name, path in inputs.items() if not os.path.isfile(path)]
    try:
        ports = dict(netlist.read(view["netlist"]).ports) if not faults else {}
    except (OSError, netlist.NetlistError) as error:
        faults.append(f"netlist: {error}")
    if faults:
        text = [f"FAIL {fault}" for fault in faults] + ["views: FAIL"]
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print("\n".join(text))
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    wrapper = os.path.join(arguments.work, "model_top.v")
    write_wrapper(wrapper, arguments.cell, ports, arguments.reference_register)

    # SESSIONS
    references = {corner: read_latency(view[f"{corner} latency"], corner, faults) for corner in arguments.corner}
    sessions = sessions_for(arguments, view, wrapper, references)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views.tcl")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda session: run(session, arguments.shell, script, arguments.work, arguments.timeout), sessions))
    by_name = {session.name: session for session in sessions}
    failed = set()
    for session in sessions:
        fault = session_fault(session)
        if fault:
            faults.append(fault)
            failed.add(session.name)

    def done(name):
        return name not in failed

    report = {"ABSTRACT": [], "GDS": [], "LIBERTY": [], "CONSTRAINTS": [], "PARASITICS": [], "PORT TIMING": []}

    # ABSTRACT AND GDS
    if done("layout") and done("abstract"):
        check_layout(by_name["layout"], ports, report["ABSTRACT"], faults)
        check_abstract(by_name["abstract"], by_name["layout"], ports, arguments, report["ABSTRACT"], faults)
        try:
            check_gds(view["gds"], arguments.cell, by_name["abstract"], report["GDS"], faults)
        except (OSError, RuntimeError) as error:
            faults.append(f"gds: {error}")

    # CONSTRAINTS
    port_use = {}
    if done("sdc_func"):
        port_use = {words[1]: (int(words[4]), words[6]) for words in by_name["sdc_func"].lines() if words[0] == "port"}
    for mode in ("func", "shift"):
        if done(f"sdc_{mode}"):
            check_constraints(mode, by_name[f"sdc_{mode}"], arguments.async_input, mode == "func",
                              report["CONSTRAINTS"], faults)

    # LIBERTY
    rows = []
    without_arcs = {}
    for corner in arguments.corner:
        result = done(f"liberty_{corner}") and check_liberty(corner, view[f"{corner} Liberty"], by_name[f"liberty_{corner}"],
                                                              ports, port_use, arguments.async_input, faults)
        if not result:
            continue
        counts, unused, related = result
        without_arcs[corner] = unused
        rows.append(f"{corner:13} {counts['setup and hold']:>14} {counts['setup only']:>10} {counts['clock to output']:>15} "
                    + " ".join(f"{len(unused[kind]):>7}" for kind in UNUSED_KINDS) + "   "
                    + ", ".join(f"{clock} {count}" for clock, count in sorted(related.items())))
    if rows:
        header = (f"{'corner':13} {'setup and hold':>14} {'setup only':>10} {'clock to output':>15} "
                  f"{'unread':>7} {'held':>7} {'tied':>7}   arc sets by clock")
        first = next(iter(without_arcs))
        report["LIBERTY"] += [header, "-" * len(header)] + rows + ["", f"Pins without arcs in the {first} model:"]
        report["LIBERTY"] += [f"  {kind}: {bus_ranges(names) or 'none'}" for kind, names in without_arcs[first].items()]
        if any(unused != without_arcs[first] for unused in without_arcs.values()):
            faults.append("Liberty: the corners' models differ in their pins without arcs")

    # MESSAGES
    # Warnings that name a fill or tap cell are expected. So are those of a model that name only
    # its pins without arcs, which are judged above. Any other warning or error fails.
    accepted = {"fill and tap cells without a Liberty view": 0, "model pins without arcs": 0}
    for session in sessions:
        if not done(session.name):
            continue
        corner = session.name.split("_", 1)[-1]
        explained = {name for names in without_arcs.get(corner, {}).values() for name in names}
        label = {"sdc_func": "func SDC", "sdc_shift": "shift SDC"}.get(session.name, session.name)
        for inside, line in messages(session):
            named = [name for name in PORT_NAME.findall(line) if name in ports]
            if PHYSICAL_CELL.search(line):
                accepted["fill and tap cells without a Liberty view"] += 1
            elif inside == "read_model" and named and set(named) <= explained:
                accepted["model pins without arcs"] += 1
            else:
                faults.append(f"{label}: {line}")

    # PARASITICS
    for corner in arguments.corner:
        extraction = os.path.join(arguments.parasitics, f"{corner}.spef") if arguments.parasitics else None
        if extraction and not os.path.isfile(extraction):
            faults.append(f"parasitics: no sign-off extraction {extraction}")
        elif extraction and not filecmp.cmp(extraction, view[f"{corner} SPEF"], shallow=False):
            faults.append(f"parasitics: {view[corner + ' SPEF']} differs from {extraction}")
        elif extraction:
            report["PARASITICS"].append(f"{corner}: the hand-off SPEF equals sign-off's extraction")
        if done(f"block_{corner}"):
            report["PARASITICS"].append(f"{corner}: annotated on the hand-off netlist in block_{corner}")

    # PORT TIMING
    rows = []
    for corner in arguments.corner:
        if done(f"block_{corner}") and done(f"model_{corner}"):
            compare_timing(corner, by_name[f"block_{corner}"], by_name[f"model_{corner}"], arguments.tolerance, rows, faults)
    report["PORT TIMING"] = timing_table(rows, arguments.tolerance)

    # Views in the folder that no part of the check read
    read = {os.path.realpath(path) for path in view.values()}
    for mode in ("func", "shift"):
        with open(view[mode]) as handle:
            sourced = re.findall(r"^\s*source\s.*?([\w.]+\.tcl)\]?\s*$", handle.read(), re.M)
        read |= {os.path.realpath(os.path.join(arguments.views, name)) for name in sourced}
    unread = sorted(name for name in os.listdir(arguments.views)
                    if os.path.isfile(os.path.join(arguments.views, name))
                    and os.path.realpath(os.path.join(arguments.views, name)) not in read
                    and not name.startswith("views_check"))

    # REPORT
    text = [f"Hand-off views of {arguments.cell} in {arguments.views}", ""]
    for title, lines in report.items():
        text += [title] + lines + [""]
    text.append("SESSIONS")
    text += [f"{session.name:22} {session.seconds:6.1f} s  exit {session.returncode}" for session in sessions]
    text += [f"total {time.monotonic() - started:.0f} s", ""]
    text += [f"Expected warnings: {count} on {kind}" for kind, count in accepted.items() if count]
    if unread:
        text.append("Not read: " + " ".join(unread))
    text += [f"FAIL {fault}" for fault in faults]
    text.append("views: " + ("FAIL" if faults else "PASS"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
