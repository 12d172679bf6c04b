#!/usr/bin/env python3
import argparse
import re
import sys

import netlist as verilog
import physical

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?)df")
VOTED_ENABLE = "u_scan_en_vote"
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
REPLICA = re.compile(r"^(?P<owner>.+)\.replica(?P<replica>[0-2])(?:\[(?P<bit>\d+)\])?(?:\$.*)?$")
STAGE = re.compile(r"^(?P<owner>u_reset_[a-z]+)\.chain(?P<replica>[0-2])\[(?P<bit>\d+)\](?:\$.*)?$")
GATE = re.compile(r"\.g_gate\[(?P<replica>[0-2])\]\.")
LAST_STAGE = 1


def find_triplets(names):
    """Groups flop names into triplets: {(owner, bit, kind): {replica: name}}."""
    triplets = {}
    for name in names:
        for kind, pattern in (("tmr_reg", REPLICA), ("reset_sync", STAGE)):
            match = pattern.match(name)
            if match:
                key = (match["owner"], int(match["bit"] or 0), kind)
                replicas = triplets.setdefault(key, {})
                replica = int(match["replica"])
                if replica in replicas:
                    replicas.setdefault("twins", []).append(name)
                replicas[replica] = name
                break
    return triplets


def replica_of(name):
    for pattern in (REPLICA, STAGE):
        match = pattern.match(name)
        if match:
            return int(match["replica"])
    return None


def trace_back(design, net):
    """Follows a net back through buffers and inverters. Returns (source, cells passed, inverted),
    where source is a port name, an (instance, pin) pair or None."""
    passed = []
    inverted = False
    for _ in range(64):
        driver = design.driver(net)
        if driver is None:
            return None, passed, inverted
        instance, pin = driver
        if instance is None:
            return pin, passed, inverted
        if physical.BUFFER.match(instance.cell) or physical.INVERTER.match(instance.cell):
            passed.append(instance)
            inverted ^= bool(physical.INVERTER.match(instance.cell))
            net = design.pin_net(instance, "A")
            continue
        return driver, passed, inverted
    return None, passed, inverted


def check_netlist(path, library, failures):
    design = verilog.read(path)
    design.connect(library.outputs())
    flops = {name: instance for name, instance in design.instances.items() if FLOP.match(instance.cell)}
    triplets = find_triplets(flops)
    if not triplets:
        failures.append(f"{path}: no triplet found")
        return

    # REPLICAS AND VOTERS
    merged = []
    voter_faults = []
    for (owner, bit, kind), replicas in sorted(triplets.items()):
        label = f"{owner} bit {bit}"
        if "twins" in replicas or set(replicas) != {0, 1, 2}:
            merged.append(f"{label}: replicas {sorted(key for key in replicas if key != 'twins')}")
            continue
        outputs = [design.pin_net(flops[replicas[replica]], "Q") for replica in range(3)]
        if None in outputs or len(set(outputs)) != 3:
            merged.append(f"{label}: replica outputs {outputs}")
            continue
        if kind == "reset_sync":
            if bit != LAST_STAGE:
                continue
            voters = [f"{owner}.g_vote[{replica}].u_voter.g_bit[0].u_maj" for replica in range(3)]
        else:
            voters = [f"{owner}.voter{replica}.g_bit[{bit}].u_maj" for replica in range(3)]
        for voter in voters:
            instance = design.instances.get(voter)
            if instance is None or not instance.cell.startswith("sky130_fd_sc_hd__maj3"):
                voter_faults.append(f"{label}: voter {voter} missing")
                continue
            for pin, replica in (("A", 0), ("B", 1), ("C", 2)):
                source, _, inverted = trace_back(design, design.pin_net(instance, pin))
                if source != (flops[replicas[replica]], "Q") or inverted:
                    voter_faults.append(f"{label}: {voter}/{pin} is not fed by replica {replica}")
    print(f"netlist {path}")
    print(f"  triplets              {len(triplets)} ({sum(1 for key in triplets if key[2] == 'tmr_reg')} tmr_reg bits, "
          f"{sum(1 for key in triplets if key[2] == 'reset_sync')} synchronizer stages)")
    print(f"  merged or incomplete  {len(merged)}")
    print(f"  voter faults          {len(voter_faults)}")
    for line in (merged + voter_faults)[:20]:
        print(f"    {line}")
    if merged:
        failures.append(f"{len(merged)} triplets merged or incomplete")
    if voter_faults:
        failures.append(f"{len(voter_faults)} voter faults")

    # SCAN ENABLE COPIES
    # A replica r flop or clock gate takes copy r, every other flop or gate the vote of the three.
    scan_flops = {name: instance for name, instance in flops.items() if SCAN_FLOP.match(instance.cell)}
    gates = {name: instance for name, instance in design.instances.items() if CLOCK_GATE.match(instance.cell)}
    if scan_flops and len(scan_flops) != len(flops):
        failures.append(f"{len(flops) - len(scan_flops)} flops have no scan input")
    wrong = []
    trees = {replica: set() for replica in range(3)}
    fanout = {replica: 0 for replica in range(3)}
    sinks = list(scan_flops.items()) + list(gates.items())
    for name, instance in sinks:
        if name in gates:
            match = GATE.search(name)
            expected = int(match["replica"]) if match else None
        else:
            expected = replica_of(name)
        source, passed, inverted = trace_back(design, design.pin_net(instance, "SCE"))
        if expected is None:
            voted = isinstance(source, tuple) and source[0].name.startswith(VOTED_ENABLE)
            if not voted or inverted:
                found = source[0].name if isinstance(source, tuple) else source
                wrong.append(f"{name}/SCE: expected the voted scan enable, found {found}{' inverted' if inverted else ''}")
            continue
        if source != f"scan_en_i[{expected}]" or inverted:
            found = source[0].name if isinstance(source, tuple) else source
            wrong.append(f"{name}/SCE: expected scan_en_i[{expected}], found {found}{' inverted' if inverted else ''}")
            continue
        trees[expected].update(cell.name for cell in passed)
    for replica in range(3):
        buffers = [design.instances[name] for name in trees[replica]]
        nets = [f"scan_en_i[{replica}]"] + [design.pin_net(cell, "Y" if "Y" in cell.pins else "X") for cell in buffers]
        fanout[replica] = max(len(design.loads.get(design.net(net), [])) for net in nets)
    print(f"  scan enable sinks     {len(scan_flops)} flops, {len(gates)} clock gates")
    for replica in range(3):
        print(f"  scan_en_i[{replica}] tree     {len(trees[replica])} buffers, largest fanout {fanout[replica]}")
    print(f"  wrong copy            {len(wrong)}")
    for line in wrong[:20]:
        print(f"    {line}")
    if wrong:
        failures.append(f"{len(wrong)} scan enables on the wrong copy")
    return fanout


def spacing(design, library, min_gap):
    """Gaps between the outlines of the replicas of each triplet in a placed layout."""
    units = design.units
    names = [name for name, component in design.components.items() if FLOP.match(component.cell)]
    triplets = find_triplets(names)
    close = []
    smallest = None
    for (owner, bit, _), replicas in sorted(triplets.items()):
        if set(replicas) != {0, 1, 2}:
            continue
        boxes = []
        for replica in range(3):
            component = design.components[replicas[replica]]
            if component.status not in ("PLACED", "FIXED"):
                raise physical.LayoutError(f"{component.name} is not placed")
            boxes.append(physical.component_box(design, library, component))
        for first, second in ((0, 1), (0, 2), (1, 2)):
            distance = physical.gap(boxes[first], boxes[second]) / units
            if smallest is None or distance < smallest[0]:
                smallest = (distance, owner, bit)
            if distance < min_gap:
                close.append((distance, f"{owner} bit {bit}: replicas {first} and {second} {distance:.2f} um apart"))
    return triplets, smallest, sorted(close)


def check_layout(path, library, min_gap, failures):
    design = physical.read_design(path, wiring=False)
    triplets, smallest, close = spacing(design, library, min_gap)
    print(f"layout {path}")
    print(f"  triplets              {len(triplets)}")
    if smallest:
        print(f"  smallest gap          {smallest[0]:.2f} um ({smallest[1]} bit {smallest[2]})")
    print(f"  closer than {min_gap:g} um     {len(close)}")
    for _, line in close[:20]:
        print(f"    {line}")
    if not triplets:
        failures.append(f"{path}: no triplet found")
    if close:
        failures.append(f"{len(close)} replica pairs closer than {min_gap:g} um")


def main():
    parser = argparse.ArgumentParser(description="Checks that every triplet keeps three replica flops and three voters per bit, that each replica takes its own scan enable copy, and that replicas are placed apart.")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, repeated")
    parser.add_argument("--netlist", help="gate-level Verilog")
    parser.add_argument("--def", dest="layout", help="placed or routed DEF")
    parser.add_argument("--min-gap", type=float, default=8.0, help="um between replica outlines")
    parser.add_argument("--max-fanout", type=int, help="largest fanout allowed in a scan enable tree")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.layout:
        parser.error("give --netlist, --def or both")

    failures = []
    try:
        library = physical.read_library(arguments.lef)
        if arguments.netlist:
            fanout = check_netlist(arguments.netlist, library, failures)
            if arguments.max_fanout and fanout:
                for replica, largest in fanout.items():
                    if largest > arguments.max_fanout:
                        failures.append(f"scan_en_i[{replica}] drives {largest} loads on one net")
        if arguments.layout:
            check_layout(arguments.layout, library, arguments.min_gap, failures)
    except (OSError, verilog.NetlistError, physical.LayoutError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("triplets: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
