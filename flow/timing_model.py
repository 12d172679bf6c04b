#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

EDGES = {"cell_rise": "rise", "cell_fall": "fall"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
RESET_CHECKS = {"setup_rising", "recovery_rising"}
CLOCK_TREE = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
# Driver delays below this are too short for their derated ratio to be read reliably.
SHORTEST_DRIVER = 0.1


class ModelError(Exception):
    pass


# BLOCK TIMING
def read_block(path):
    """Arrivals at the outputs, driver delays and tree insertion by label (derated, plain), and reset requirements."""
    block = {"output": {}, "driver": {}, "tree": {}, "reset": {}, "load": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "reset":
                block["reset"][words[1]] = (words[2], float(words[3]))
            elif words[0] == "load":
                block["load"][words[1]] = float(words[2])
            elif words[0] in ("output", "driver", "tree"):
                values = [None if word == "none" else float(word) for word in words[3:7]]
                keys = [("min", "rise"), ("min", "fall"), ("max", "rise"), ("max", "fall")]
                block[words[0]].setdefault(words[2], {})[words[1]] = dict(zip(keys, values))
            else:
                raise ModelError(f"{path}: unknown line {line.strip()}")
    return block


def cell_derates(block):
    """The early and late cell derates as the output drivers show them, each taken at its most pessimistic."""
    ratios = {"min": [], "max": []}
    for labels in block["driver"].values():
        for key, plain in labels["plain"].items():
            derated = labels["derated"][key]
            if plain is not None and derated is not None and plain >= SHORTEST_DRIVER:
                ratios[key[0]].append(derated / plain)
    if not ratios["min"] or not ratios["max"]:
        raise ModelError("no output driver long enough to read the derates from")
    return {"min": min(ratios["min"]), "max": max(ratios["max"])}, ratios


# LIBERTY TEXT
def table_values(lines):
    """Rows of numbers from a table's values lines."""
    text = " ".join(lines)
    body = text[text.index("values") + len("values"):]
    return [[float(value) for value in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', body)]


def values_lines(rows, indent):
    texts = ['"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows]
    lines = []
    for number, text in enumerate(texts):
        head = f"{indent}values(" if number == 0 else indent
        tail = ");" if number == len(texts) - 1 else ",\\"
        lines.append(f"{head}{text}{tail}\n")
    return lines


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\w+)\)\s*\{", line)
        if match:
            name = match.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        match = re.match(r"\s*(variable_\d|index_\d)\s*[:(]\s*\"?([^\";)]*)", line)
        if match:
            value = match.group(2).strip()
            templates[name][match.group(1)] = [float(item) for item in value.split(",")] if "index" in match.group(1) else value
        elif line.strip() == "}":
            name = None
    return templates


def read_pin_capacitance(lines):
    """{(pin, rise or fall): capacitance} of the pins, which the timer adds to a driving pin's load."""
    capacitance = {}
    pin = None
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*(rise|fall)_capacitance\s*:\s*([-\d.eE]+)\s*;", line)
        if match and pin is not None:
            capacitance[(pin, match.group(1))] = float(match.group(2))
    return capacitance


def parse(lines):
    """Timing groups as (pin, attributes, tables), each table with its line span and template."""
    groups = []
    pin = None
    group = None
    table = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match and group is None:
            pin = match.group(1)
            continue
        if stripped.startswith("timing()"):
            group = {"pin": pin, "attributes": {}, "tables": []}
            continue
        if group is None:
            continue
        if table is not None:
            if stripped == "}":
                table["end"] = number
                group["tables"].append(table)
                table = None
            elif stripped:
                table["lines"].append(number)
            continue
        match = re.match(r"(\w+)\((\w+)\)\s*\{", stripped)
        if match:
            table = {"name": match.group(1), "template": match.group(2), "lines": []}
            continue
        match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
        if match:
            group["attributes"][match.group(1)] = match.group(2)
        elif stripped == "}":
            groups.append(group)
            group = None
    return groups


def at_load(rows, template, load):
    """The first row of a clock to output table, an ideal clock, read at a load as the timer reads it."""
    if template.get("variable_1") != "input_net_transition" or template.get("index_1", [None])[0] != 0.0 \
            or template.get("variable_2") != "total_output_net_capacitance":
        raise ModelError(f"clock to output template {template} is not indexed by clock slew from 0 and load")
    loads = template["index_2"]
    values = rows[0]
    upper = next((number for number, value in enumerate(loads) if value >= load), len(loads) - 1)
    upper = min(max(upper, 1), len(loads) - 1)
    lower = upper - 1
    share = (load - loads[lower]) / (loads[upper] - loads[lower])
    return values[lower] + share * (values[upper] - values[lower])


def replace_table(lines, table, rows):
    indent = re.match(r"\s*", lines[table["lines"][0]]).group(0)
    for number in table["lines"]:
        lines[number] = ""
    lines[table["lines"][0]] = "".join(values_lines(rows, indent))


# DERATED ARCS
def derate_rows(rows, plain, derated, scale, reference):
    """The table moved by the derate at the block's own operating point, with its spread from the
    reference value, the table's figure there, scaled by the cell derate."""
    return [[value + (derated - plain) + (scale - 1.0) * (value - reference) for value in row] for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Adds the block's derates and reset bounds to a written timing model.")
    parser.add_argument("--written", required=True, help="Liberty as the layout tool wrote it")
    parser.add_argument("--block", required=True, help="arrivals and reset requirements of the routed block")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    block = read_block(arguments.block)
    derates, ratios = cell_derates(block)
    with open(arguments.written) as handle:
        lines = handle.readlines()
    templates = read_templates(lines)
    pin_capacitance = read_pin_capacitance(lines)
    changed = {"clock to output": 0, "clock tree": 0, "reset": 0}
    bounded = set()
    largest = {"min": 0.0, "max": 0.0}
    anchor = {"min": 0.0, "max": 0.0}
    seen = {}

    for group in parse(lines):
        pin = group["pin"]
        kind = group["attributes"].get("timing_type", "combinational")
        related = group["attributes"].get("related_pin")

        # Clock to output
        # The writer gives each output an early group, marked by an sdf_cond, and a late one.
        if kind in CLOCK_TO_OUTPUT:
            side = "min" if "sdf_cond" in group["attributes"] else "max"
            seen[(pin, related, side)] = seen.get((pin, related, side), 0) + 1
            if pin not in block["output"]:
                raise ModelError(f"output {pin} has no block arrival")
            for table in group["tables"]:
                edge = EDGES.get(table["name"])
                if edge is None:
                    continue
                plain = block["output"][pin]["plain"][(side, edge)]
                derated = block["output"][pin]["derated"][(side, edge)]
                if plain is None or derated is None:
                    raise ModelError(f"output {pin} has an arc but no {side} {edge} path in the block")
                # The table is anchored at the block's own derated arrival under the SDC's load,
                # which also takes out the writer's few ps between its table and the block there.
                # The timer adds the model pin's own capacitance to the load, so the table is read there.
                rows = table_values([lines[number] for number in table["lines"]])
                load = block["load"][pin] + pin_capacitance[(pin, edge)]
                written = at_load(rows, templates.get(table["template"], {}), load)
                new = derate_rows(rows, written, derated, derates[side], written)
                largest[side] = max(largest[side], abs(derated - plain))
                anchor[side] = max(anchor[side], abs(written - plain))
                replace_table(lines, table, new)
                changed["clock to output"] += 1

        # Clock tree insertion
        elif kind in CLOCK_TREE:
            side = CLOCK_TREE[kind]
            if pin not in block["tree"]:
                raise ModelError(f"clock pin {pin} has no insertion delay in the block")
            for table in group["tables"]:
                edge = EDGES.get(table["name"])
                if edge is None:
                    continue
                plain = block["tree"][pin]["plain"][(side, edge)]
                derated = block["tree"][pin]["derated"][(side, edge)]
                rows = table_values([lines[number] for number in table["lines"]])
                # A fall arrival includes the time of the falling edge, so the spread counts from
                # the table's first entry, the ideal clock that the block is timed with.
                new = derate_rows(rows, plain, derated, derates[side], rows[0][0])
                replace_table(lines, table, new)
                changed["clock tree"] += 1

        # Reset bounds
        # The writer counts a reset's bound against the clock pin and takes the tree's latency off
        # it. The block's bound has no clock latency, so every row gets the largest value of its
        # column, and the table is moved to meet the requirement at an ideal clock and reset.
        elif kind in RESET_CHECKS and pin in block["reset"]:
            clock, requirement = block["reset"][pin]
            if related != clock:
                raise ModelError(f"reset {pin} is checked against {related}, the block against {clock}")
            for table in group["tables"]:
                template = templates.get(table["template"], {})
                if (template.get("variable_1") != "related_pin_transition"
                        or template.get("index_1", [None])[0] != 0.0 or template.get("index_2", [None])[0] != 0.0):
                    raise ModelError(f"reset {pin}: template {table['template']} does not start at ideal slews")
                rows = table_values([lines[number] for number in table["lines"]])
                columns = [max(column) for column in zip(*rows)]
                shift = requirement - columns[0]
                new = [[value + shift for value in columns] for _ in rows]
                replace_table(lines, table, new)
                changed["reset"] += 1
                bounded.add(pin)
                print(f"reset {pin} {table['name']}: written {rows[0][0]:.3f} ns, block bound {requirement:.3f} ns, "
                      f"moved by {shift:+.3f} ns")

    # Every output must have exactly one early and one late group for each of its clocks.
    for (pin, related, side), count in sorted(seen.items()):
        other = "max" if side == "min" else "min"
        if count != 1 or (pin, related, other) not in seen:
            raise ModelError(f"output {pin} from {related} has {count} {side} groups and "
                             f"{seen.get((pin, related, other), 0)} {other}")
    missing = sorted(set(block["reset"]) - bounded)
    if missing:
        raise ModelError(f"the written model has no check on {' '.join(missing)}")

    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"cell derates read on the output drivers: early {derates['min']:.4f} "
          f"(median {statistics.median(ratios['min']):.4f}), late {derates['max']:.4f} "
          f"(median {statistics.median(ratios['max']):.4f})")
    print(f"tables changed: {changed['clock to output']} clock to output, {changed['clock tree']} clock tree, "
          f"{changed['reset']} reset")
    print(f"largest derate added at the operating point: early {largest['min']:.3f} ns, late {largest['max']:.3f} ns")
    print(f"largest gap between the written table and the block there: early {anchor['min']:.3f} ns, "
          f"late {anchor['max']:.3f} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ModelError, OSError, KeyError, ValueError) as error:
        print(f"timing_model: {error}", file=sys.stderr)
        sys.exit(1)
