#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

PORTS = ["north", "east", "south", "west", "local"]
UNITS = [f"{kind}_{port}" for port in PORTS for kind in ("link_rx", "input", "output")]
UNITS += ["alloc", "crossbar", "cfg", "counters", "reset"]

# UNIT RULES
# The first rule that matches the start of an instance name gives its unit.
RULES = [
    (re.compile(r"u_input_(north|east|south|west|local)\.u_link_rx"), "link_rx_{}"),
    (re.compile(r"u_input_(north|east|south|west|local)[.\[$]"), "input_{}"),
    (re.compile(r"u_output_(north|east|south|west|local)[.\[$]"), "output_{}"),
    (re.compile(r"u_(?:cfg_regs|status)[.\[$]"), "cfg"),
    (re.compile(r"u_reset_\w+[.\[$]"), "reset"),
    (re.compile(r"u_error_counters[.\[$]"), "counters"),
    (re.compile(r"u_switch_alloc[.\[$]"), "alloc"),
    (re.compile(r"u_crossbar[.\[$]"), "crossbar"),
]
UNNAMED = re.compile(r"^_\d+_$")

# CROSSBAR
# The crossbar is flattened into unnamed gates. It is found from the data pins of the output flit
# registers, whose unnamed fan-in is the crossbar and the abort muxes of the inputs.
CROSSBAR_SINKS = re.compile(r"^u_output_\w+\.u_link_tx\.flit_o\[")
CROSSBAR_SINK_PINS = {"D"}

# GLOBAL NETS
GLOBAL_PORTS = re.compile(r"^(clk|rst|scan|test)")
GLOBAL_PINS = {"RESET_B", "SET_B", "SCE", "SCD"}

DEFAULT_LEFS = [
    "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "block": False, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                view = macro["pins"].setdefault(re.sub(r"\[\d+\]$", "", pin), {"direction": "INPUT", "clock": False})
            elif pin is not None:
                if words[0] == "DIRECTION":
                    view["direction"] = words[1]
                elif words[0] == "USE":
                    view["clock"] = words[1] == "CLOCK"
                elif words[:2] == ["END", pin]:
                    pin = None
            elif words[0] == "CLASS":
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    return macros


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\w+)", text)
    if not header:
        sys.exit(f"{path}: no module")
    body = text[text.index(";", header.end()) + 1:]

    # DECLARATIONS
    widths = {}
    ports = []
    for kind, high, low, name in re.findall(
            r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |\w+)\s*;", body, re.M):
        name = name.strip().lstrip("\\")
        bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(high), int(low) - 1, -1)]
        if high != "":
            widths[name] = bits
        if kind != "wire":
            ports.extend(bits)

    # INSTANCES
    cells = {}
    token = re.compile(r"\\\S+ |[A-Za-z_]\w*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+")
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            nets = []
            for item in token.findall(expression):
                item = item.strip().lstrip("\\")
                if "'" in item:
                    continue
                nets.extend(widths.get(item, [item]))
            pins.append((pin, nets))
        cells[name.strip().lstrip("\\")] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"{path}: assign statements are not read; write the netlist without them")
    return cells, ports


def read_pin_edges(path):
    edges = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            edges[row["pin"]] = row["edge"]
    return edges


def named_unit(name):
    for pattern, unit in RULES:
        found = pattern.match(name)
        if found:
            return unit.format(*found.groups())
    return None


def majority(votes, current=None):
    if not votes:
        return current
    best = max(votes.values())
    tied = sorted(unit for unit, count in votes.items() if count == best)
    if current in tied:
        return current
    return tied[0]


def unit_pairs(members):
    ordered = sorted(members)
    for index, first in enumerate(ordered):
        for second in ordered[index + 1:]:
            yield first, second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (repeat), for sizes and pin directions")
    parser.add_argument("--pins", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "pin_order.csv"),
                        help="pin order table with the edge of every port bit")
    parser.add_argument("--units", help="write instance and unit, tab separated")
    parser.add_argument("--fanout", type=int, default=32, help="largest net fanout that propagation follows")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=UNIT,UNIT,...",
                        help="print the nets that leave these units (repeat)")
    args = parser.parse_args()

    lef_paths = args.lef or [os.path.expandvars(path) for path in DEFAULT_LEFS]
    for path in lef_paths:
        if not os.path.isfile(path):
            sys.exit(f"no LEF {path}")
    library = read_lef(lef_paths)
    cells, ports = read_netlist(args.netlist)
    pin_edges = read_pin_edges(args.pins)

    missing = sorted({master for master, _ in cells.values() if master not in library})
    if missing:
        sys.exit(f"masters without a LEF view: {' '.join(missing)}")
    edgeless = [port for port in ports if port not in pin_edges]
    if edgeless:
        sys.exit(f"{len(edgeless)} ports not in {args.pins}, such as {edgeless[0]}")

    # NETS
    net_cells = collections.defaultdict(set)
    net_loads = collections.Counter()
    drivers = {}
    global_nets = {port for port in ports if GLOBAL_PORTS.match(port)}
    tie_cells = set()
    for name, (master, pins) in cells.items():
        views = library[master]["pins"]
        outputs = 0
        for pin, nets in pins:
            view = views.get(pin)
            if view is None:
                sys.exit(f"{name}: {master} has no pin {pin}")
            for net in nets:
                net_cells[net].add(name)
                if view["direction"] == "OUTPUT":
                    drivers[net] = name
                    outputs += 1
                else:
                    net_loads[net] += 1
                if view["clock"] or pin in GLOBAL_PINS:
                    global_nets.add(net)
        if outputs and all(views[pin]["direction"] == "OUTPUT" for pin, _ in pins):
            tie_cells.add(name)
    for name in tie_cells:
        for _, nets in cells[name][1]:
            global_nets.update(nets)

    # NAMED CELLS
    unit = {}
    origin = {}
    stray = []
    for name in cells:
        if UNNAMED.match(name):
            continue
        found = named_unit(name)
        if found is None:
            stray.append(name)
            continue
        unit[name] = found
        origin[name] = "named"

    # CROSSBAR BY STRUCTURE
    cone = set()
    pending = []
    for name, (master, pins) in cells.items():
        if CROSSBAR_SINKS.match(name):
            for pin, nets in pins:
                if pin in CROSSBAR_SINK_PINS:
                    pending.extend(nets)
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or driver in cone or not UNNAMED.match(driver):
            continue
        master, pins = cells[driver]
        if any(view["clock"] for view in library[master]["pins"].values()):
            continue
        cone.add(driver)
        for pin, nets in pins:
            if library[master]["pins"][pin]["direction"] != "OUTPUT":
                pending.extend(nets)

    # A gate of the cone is crossbar when its own fan-in reaches two or more input ports.
    reach = {}
    visiting = set()

    def input_ports(gate):
        stack = [gate]
        while stack:
            current = stack[-1]
            if current in reach:
                stack.pop()
                continue
            visiting.add(current)
            master, pins = cells[current]
            found = set()
            waiting = False
            for pin, nets in pins:
                if library[master]["pins"][pin]["direction"] == "OUTPUT":
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver is None:
                        continue
                    if driver in cone:
                        if driver not in reach and driver not in visiting:
                            stack.append(driver)
                            waiting = True
                        else:
                            found |= reach.get(driver, set())
                    elif unit.get(driver, "").startswith(("input_", "link_rx_")):
                        found.add(unit[driver].split("_")[-1])
            if not waiting:
                reach[current] = found
                stack.pop()
        return reach[gate]

    for gate in sorted(cone):
        if len(input_ports(gate)) >= 2:
            unit[gate] = "crossbar"
            origin[gate] = "structure"

    # NEIGHBOURS
    # Propagation follows nets of at most --fanout loads that are not clock, reset, scan, test or tie nets.
    neighbours = collections.defaultdict(list)
    for net, members in net_cells.items():
        if net in global_nets or net_loads[net] > args.fanout or len(members) < 2:
            continue
        for name in members:
            if name not in origin:
                neighbours[name].extend(other for other in members if other != name)

    # PROPAGATION
    # Unnamed gates take the unit held by most of their neighbours. In the first rounds a gate takes a
    # unit from the neighbours that hold one, as the units spread out from the named cells a net at a
    # time. Then every gate is visited in name order and takes the majority of its neighbours again,
    # until a whole pass changes nothing. Ties go to the first unit name in sorted order, unless the
    # gate already holds one of the tied units.
    free = sorted(name for name in cells if name not in origin)
    growth_rounds = 0
    while True:
        updates = {}
        for name in free:
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                updates[name] = majority(votes)
        if not updates:
            break
        unit.update(updates)
        growth_rounds += 1

    settle_rounds = 0
    changed = True
    while changed and settle_rounds < 100:
        changed = False
        settle_rounds += 1
        for name in free:
            if name not in unit:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            chosen = majority(votes, unit[name])
            if chosen != unit[name]:
                unit[name] = chosen
                changed = True
    for name in free:
        if name in unit:
            origin[name] = "propagation"

    # Gates on no followed net (tie cells among them) take the majority of all cells on their nets.
    for name in free:
        if name in unit:
            continue
        votes = collections.Counter()
        for _, nets in cells[name][1]:
            votes.update(unit[other] for net in nets for other in net_cells[net] if other != name and other in unit)
        if votes:
            unit[name] = majority(votes)
            origin[name] = "any net"
    for name in cells:
        if name not in unit:
            unit[name] = "misc"
            origin[name] = "unassigned"
        if unit[name] not in UNITS:
            UNITS.append(unit[name])

    if args.units:
        with open(args.units, "w") as handle:
            handle.write("instance\tunit\n")
            for name in cells:
                handle.write(f"{name}\t{unit[name]}\n")

    # NETS BY UNIT PAIR
    pairs = collections.Counter()
    global_pairs = collections.Counter()
    internal = collections.Counter()
    net_units = {}
    all_nets = set(net_cells) | set(ports)
    for net in all_nets:
        members = {unit[name] for name in net_cells.get(net, ())}
        if net in pin_edges:
            members.add(f"pins_{pin_edges[net]}")
        net_units[net] = members
        if len(members) == 1:
            internal[next(iter(members))] += 1
            continue
        for pair in unit_pairs(members):
            pairs[pair] += 1
            if net in global_nets:
                global_pairs[pair] += 1

    # UNIT TABLE
    counts = collections.Counter()
    areas = collections.Counter()
    macros = collections.Counter()
    by_origin = collections.defaultdict(collections.Counter)
    for name, (master, _) in cells.items():
        view = library[master]
        counts[unit[name]] += 1
        areas[unit[name]] += view["size"][0] * view["size"][1]
        by_origin[unit[name]][origin[name]] += 1
        if view["block"]:
            macros[unit[name]] += 1
    print(f"Units of {args.netlist}: {len(cells)} cells, {sum(1 for name in cells if UNNAMED.match(name))} unnamed")
    print(f"Propagation: {growth_rounds} growth rounds, {settle_rounds} settling passes"
          + ("" if not changed else ", NOT STABLE"))
    print()
    print(f"{'unit':<16} {'cells':>7} {'named':>7} {'cone':>6} {'propagated':>10} {'any net':>7} {'macros':>6} {'area um2':>11} {'internal':>8}")
    for name in UNITS:
        row = by_origin[name]
        print(f"{name:<16} {counts[name]:>7} {row['named']:>7} {row['structure']:>6} {row['propagation']:>10} "
              f"{row['any net']:>7} {macros[name]:>6} {areas[name]:>11.0f} {internal[name]:>8}")
    total = collections.Counter()
    for row in by_origin.values():
        total.update(row)
    print(f"{'total':<16} {len(cells):>7} {total['named']:>7} {total['structure']:>6} {total['propagation']:>10} "
          f"{total['any net']:>7} {sum(macros.values()):>6} {sum(areas.values()):>11.0f} {sum(internal.values()):>8}")
    print(f"unassigned (misc): {total['unassigned']}; cone is the crossbar found from the output flit registers, "
          f"any net the gates that no followed net reached")
    print()

    print(f"Nets by unit pair ({len(all_nets)} nets; global nets are clock, reset, scan, test and tie nets)")
    print(f"{'unit':<16} {'unit':<16} {'nets':>6} {'global':>6}")
    for (first, second), count in sorted(pairs.items(), key=lambda item: (-item[1], item[0])):
        print(f"{first:<16} {second:<16} {count:>6} {global_pairs[(first, second)]:>6}")
    print()

    # GROUPS
    known = set(UNITS) | {f"pins_{edge}" for edge in pin_edges.values()}
    for text in args.group:
        name, _, members = text.partition("=")
        group = set(members.split(","))
        unknown = sorted(group - known)
        if not name or unknown:
            sys.exit(f"--group {text}: unknown units {' '.join(unknown) or '(no name)'}")
        leaving = 0
        leaving_global = 0
        pair_sum = sum(count for pair, count in pairs.items() if (pair[0] in group) != (pair[1] in group))
        by_inside = collections.Counter()
        by_outside = collections.Counter()
        for net, members in net_units.items():
            inside = members & group
            outside = members - group
            if not inside or not outside:
                continue
            leaving += 1
            leaving_global += net in global_nets
            by_inside.update(inside)
            by_outside.update(outside)
        print(f"Group {name}: {leaving} nets leave it ({leaving_global} global), {pair_sum} by unit pairs")
        print("  inside:  " + ", ".join(f"{unit_name} {count}" for unit_name, count in sorted(by_inside.items(), key=lambda item: (-item[1], item[0]))))
        print("  outside: " + ", ".join(f"{unit_name} {count}" for unit_name, count in sorted(by_outside.items(), key=lambda item: (-item[1], item[0]))))
        print()

    if stray:
        print(f"{len(stray)} named cells fit no unit rule and were propagated:")
        for name in stray[:20]:
            print(f"  {name} -> {unit[name]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
