#!/usr/bin/env python3
import argparse
import re
import sys
import time

import netlist as verilog
import physical

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?)df")
LATCH = re.compile(r"^sky130_fd_sc_hd__dl[xr]")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
VOTER = re.compile(r"^sky130_fd_sc_hd__maj3_")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_")
REPLICA = re.compile(r"^(?P<owner>.+)\.replica(?P<replica>[0-2])(?:\[(?P<bit>\d+)\])?(?:\$.*)?$")
STAGE = re.compile(r"^(?P<owner>u_reset_[a-z]+)\.chain(?P<replica>[0-2])\[(?P<bit>\d+)\](?:\$.*)?$")
GATE = re.compile(r"\.g_gate\[(?P<replica>[0-2])\]\.")
SCAN_COPY = re.compile(r"^scan_en_i\[(?P<replica>[0-2])\]$")
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
ANONYMOUS = re.compile(r"^_\d+_$")
LAST_INDEX = re.compile(r"\[\d+\]$")
INDEX = re.compile(r"\[\d+\]")
CONSTANT = re.compile(r"^1'b[01]$")
LAST_STAGE = 1

# Pins whose fan-in must stay apart between the replicas of one bit
DATA_PINS = ("D", "DE", "RESET_B", "SET_B", "SCE")
CLOCK_PINS = ("CLK",)
GATE_PINS = ("GATE", "SCE")


class TraceError(Exception):
    pass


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


def code_word(name):
    """The register of a single-copy flop: its name without the synthesis suffix and the last bit
    index. None where the name tells no register."""
    base = SUFFIX.sub("", name)
    if "$" in base or ANONYMOUS.match(base):
        return None
    return LAST_INDEX.sub("", base)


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


def source_name(source):
    if source is None:
        return "nothing traceable"
    return source[0].name if isinstance(source, tuple) else source


# FAN-IN CONES

class Cones:
    """Fan-in of flop pins through logic cells and clock gates, back to flops, latches, macros,
    ports, ties and constants. A clock gate is entered through its enable and test enable, so the
    shared clock tree above it stays out of the cones."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.kinds = {}
        self.fanin = {}
        self.ends = {}
        self.inputs = {}
        self.errors = []

    def kind(self, cell):
        kind = self.kinds.get(cell)
        if kind is None:
            macro = self.library.macros[cell]
            if CLOCK_GATE.match(cell):
                kind = "gate"
            elif FLOP.match(cell) or LATCH.match(cell) or macro.kind.startswith("BLOCK"):
                kind = "state"
            elif TIE.match(cell):
                kind = "tie"
            elif not macro.outputs:
                kind = "none"
            else:
                kind = "logic"
            self.kinds[cell] = kind
        return kind

    def driver(self, instance, pin):
        """The driver of an input pin as (instance or None, pin or port), or None for a constant."""
        net = self.design.pin_net(instance, pin)
        if net is None:
            raise TraceError(f"{instance.name}/{pin} is not connected")
        if CONSTANT.match(net):
            return None
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"{instance.name}/{pin}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def step(self, instance, pins):
        """The logic cells and the cone ends that drive the given pins, and the signal input count."""
        cells = []
        ends = []
        count = 0
        for pin in pins:
            try:
                driver = self.driver(instance, pin)
            except TraceError as error:
                self.errors.append(str(error))
                continue
            if driver is None:
                continue
            source, port = driver
            if source is None:
                ends.append(port)
                count += 1
                continue
            kind = self.kind(source.cell)
            if kind == "tie":
                continue
            count += 1
            if kind in ("logic", "gate"):
                cells.append(source.name)
            else:
                ends.append(source.name)
        return cells, ends, count

    def expand(self, name):
        cells = self.fanin.get(name)
        if cells is None:
            instance = self.design.instances[name]
            inputs = self.library.macros[instance.cell].inputs
            pins = [pin for pin in GATE_PINS if pin in inputs] if self.kind(instance.cell) == "gate" else sorted(inputs)
            cells, self.ends[name], self.inputs[name] = self.step(instance, pins)
            self.fanin[name] = cells
        return cells

    def walk(self, instance, pins):
        """The logic cells and clock gates in the fan-in of those pins of a flop that it has."""
        inputs = self.library.macros[instance.cell].inputs
        stack, _, _ = self.step(instance, [pin for pin in pins if pin in inputs])
        seen = set()
        while stack:
            name = stack.pop()
            if name not in seen:
                seen.add(name)
                stack.extend(self.expand(name))
        return seen

    def sources(self, name):
        """The flops, latches, macros and ports that feed a cell."""
        seen = set()
        found = set()
        stack = [name]
        while stack:
            cell = stack.pop()
            if cell not in seen:
                seen.add(cell)
                stack.extend(self.expand(cell))
                found.update(self.ends[cell])
        return found


def glob(pattern, owner=""):
    """A name pattern in which only * is special, since generate names carry brackets, and {owner}
    stands for the triplet's own name."""
    parts = [re.escape(part).replace(re.escape("{owner}"), re.escape(owner)) for part in pattern.split("*")]
    return re.compile("^" + ".*".join(parts) + "$")


def source_word(design, name):
    """A cone end as it is matched against allowances: a port without its bit, a replica flop as
    OWNER.replicaR, any other flop or macro as its register."""
    if name not in design.instances:
        return LAST_INDEX.sub("", name)
    for pattern in (REPLICA, STAGE):
        match = pattern.match(name)
        if match:
            return f"{match['owner']}.{'chain' if pattern is STAGE else 'replica'}{match['replica']}"
    return code_word(name) or name


def describe_sources(words, copies=True):
    """Source words with indices folded, and the replicas of one owner written as replica{0,1,2}
    (or replica* without copies)."""
    plain = set()
    replicas = {}
    for word in words:
        folded = INDEX.sub("[*]", word)
        match = re.match(r"^(.*\.(?:replica|chain))([0-2])$", folded)
        if match:
            replicas.setdefault(match[1], set()).add(match[2])
        else:
            plain.add(folded)
    for owner, indices in replicas.items():
        plain.add(f"{owner}{{{','.join(sorted(indices))}}}" if copies else f"{owner}*")
    return ", ".join(sorted(plain)) or "constants"


def hierarchy(cells):
    """Where named cells sit, as the two commonest instance paths with their counts."""
    paths = {}
    for cell in cells:
        if "." in cell:
            path = INDEX.sub("[*]", cell.rsplit(".", 1)[0])
            paths[path] = paths.get(path, 0) + 1
    if not paths:
        return ""
    ranked = sorted(paths.items(), key=lambda item: (-item[1], item[0]))
    listed = ", ".join(f"{count} in {path}" for path, count in ranked[:2])
    return f" ({listed}{f' and {len(ranked) - 2} more paths' if len(ranked) > 2 else ''})"


def shared_logic(design, library, flops, triplets, allowances, failures):
    """Logic cells with two or more inputs in the fan-in of two replicas of one triplet bit."""
    started = time.monotonic()
    cones = Cones(design, library)
    reached = {}
    clock_side = set()
    for (owner, bit, _), replicas in sorted(triplets.items()):
        if set(replicas) != {0, 1, 2}:
            continue
        data = [cones.walk(flops[replicas[replica]], DATA_PINS) for replica in range(3)]
        clock = [cones.walk(flops[replicas[replica]], CLOCK_PINS) for replica in range(3)]
        whole = [data[replica] | clock[replica] for replica in range(3)]
        for first, second in ((0, 1), (0, 2), (1, 2)):
            for name in whole[first] & whole[second]:
                if cones.inputs[name] > 1:
                    reached.setdefault(name, set()).add((owner, bit))
                    if name in clock[first] or name in clock[second]:
                        clock_side.add(name)

    # GROUPS
    # A cell is allowed when every triplet that it reaches is covered by an allowance whose source
    # patterns match every one of the cell's sources.
    targets = [glob(target) for target, _, _ in allowances]
    sources = {}
    allowed = [0] * len(allowances)
    groups = {}
    for name, bits in reached.items():
        words = {source_word(design, end) for end in cones.sources(name)}
        owners = {owner for owner, _ in bits}
        covering = set()
        for owner in owners:
            for index, target in enumerate(targets):
                if not target.match(owner):
                    continue
                if (index, owner) not in sources:
                    sources[index, owner] = [glob(part, owner) for part in allowances[index][1].split(",")]
                if all(any(part.match(word) for part in sources[index, owner]) for word in words):
                    covering.add(index)
                    break
            else:
                break
        else:
            for index in covering:
                allowed[index] += 1
            continue
        owner_list = ", ".join(sorted({INDEX.sub("[*]", owner) for owner in owners}))
        path = "clock gate" if name in clock_side else "data pins"
        group = groups.setdefault((owner_list, describe_sources(words, copies=False), path), ([], set(), set()))
        group[0].append(name)
        group[1].update(bits)
        group[2].update(words)
    elapsed = time.monotonic() - started

    # REPORT
    faults = sum(len(cells) for cells, _, _ in groups.values())
    print(f"  shared logic          {faults} cells in {len(groups)} groups, {elapsed:.1f} s")
    for (owner_list, _, path), (cells, bits, words) in sorted(groups.items()):
        examples = ", ".join(f"{cell} ({design.instances[cell].cell.replace('sky130_fd_sc_hd__', '')})" for cell in sorted(cells)[:2])
        print(f"    {owner_list} <- {describe_sources(words)} by {path}: "
              f"{len(cells)} cells{hierarchy(cells)}, {len(bits)} bits, e.g. {examples}")
    for (target, source, reason), count in zip(allowances, allowed):
        print(f"    allowed {count} cells ahead of {target} from {source}: {reason}")
    print(f"  untraced pins         {len(cones.errors)}")
    for line in cones.errors[:20]:
        print(f"    {line}")
    if faults:
        failures.append(f"{faults} logic cells shared by two replicas of one bit")
    if cones.errors:
        failures.append(f"{len(cones.errors)} pins cannot be traced")
    for (target, source, _), count in zip(allowances, allowed):
        if not count:
            failures.append(f"allowed sharing ahead of {target} from {source} matches no cell")


# VOTED SCAN ENABLES

def enable_voter(design, net, voters):
    """(voter, None) when a net carries the vote of the three scan enable copies, else (None, why)."""
    source, _, inverted = trace_back(design, net)
    if not isinstance(source, tuple) or not VOTER.match(source[0].cell):
        return None, f"expected a vote of the three copies, found {source_name(source)}"
    voter = source[0]
    if inverted:
        return None, f"inverted after the voter {voter.name}"
    if voter.name not in voters:
        copies = []
        for pin in ("A", "B", "C"):
            copy, _, flipped = trace_back(design, design.pin_net(voter, pin))
            match = SCAN_COPY.match(copy) if isinstance(copy, str) else None
            copies.append(int(match["replica"]) if match and not flipped else None)
        voters[voter.name] = None if sorted(copies) == [0, 1, 2] else \
            f"voter {voter.name} takes " + ", ".join("?" if copy is None else f"scan_en_i[{copy}]" for copy in copies)
    if voters[voter.name]:
        return None, voters[voter.name]
    return voter, None


def served(design, voter):
    """The flops and clock gates that a voter's output reaches through buffers and inverters."""
    sinks = set()
    nets = [design.pin_net(voter, "X")]
    while nets:
        for instance, _ in design.loads.get(nets.pop(), []):
            if instance is None:
                continue
            if physical.BUFFER.match(instance.cell) or physical.INVERTER.match(instance.cell):
                nets.append(design.pin_net(instance, "Y" if "Y" in instance.pins else "X"))
            elif FLOP.match(instance.cell) or LATCH.match(instance.cell) or CLOCK_GATE.match(instance.cell):
                sinks.add(instance.name)
    return sinks


def voted_enables(design, voted, gates, failures):
    """Each voter serves at most one flop of a code word, and a data clock gate has a voter of its own."""
    sinks = {voter.name: served(design, voter) for voter in set(voted.values())}
    words = {}
    anonymous = []
    for name, voter in voted.items():
        if name in gates:
            continue
        word = code_word(name)
        if word is None:
            anonymous.append(name)
            continue
        words.setdefault(word, {}).setdefault(voter.name, []).append(name)
    shared_words = []
    for word, by_voter in sorted(words.items()):
        for voter, names in sorted(by_voter.items()):
            if len(names) > 1:
                shared_words.append(f"{word}: {len(names)} flops on {voter}")
    shared_gates = {}
    for name, voter in sorted(voted.items()):
        if name in gates and sinks[voter.name] != {name}:
            shared_gates.setdefault(voter.name, []).append(name)

    flop_count = sum(1 for name in voted if name not in gates)
    print(f"  voted scan enables    {len(sinks)} voters for {flop_count} flops in {len(words)} words "
          f"and {len(voted) - flop_count} clock gates")
    print(f"  words on one voter    {len(shared_words)}")
    for line in shared_words[:20]:
        print(f"    {line}")
    print(f"  gates sharing a voter {sum(len(names) for names in shared_gates.values())}")
    for voter, names in sorted(shared_gates.items())[:20]:
        gate_count = sum(1 for sink in sinks[voter] if sink in gates)
        print(f"    {voter}: {gate_count} clock gates and {len(sinks[voter]) - gate_count} flops, "
              f"e.g. {', '.join(names[:2])}")
    for name in anonymous[:20]:
        print(f"    {name}: cannot tell its code word")
    if shared_words:
        failures.append(f"{len(shared_words)} code words with two or more flops on one scan enable voter")
    if shared_gates:
        failures.append(f"{sum(len(names) for names in shared_gates.values())} data clock gates share a scan enable voter")
    if anonymous:
        failures.append(f"{len(anonymous)} single-copy flops without a register name")


def check_netlist(path, library, failures, allowances=(), before_scan=False):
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

    # LOGIC AHEAD OF THE REPLICAS
    # A transient in a cell that feeds two replicas of one bit reaches both at once, and no voter
    # can mask it.
    shared_logic(design, library, flops, triplets, allowances, failures)

    # SCAN ENABLE COPIES
    # A replica r flop or clock gate takes copy r, every other flop or gate a vote of the three.
    scan_flops = {name: instance for name, instance in flops.items() if SCAN_FLOP.match(instance.cell)}
    gates = {name: instance for name, instance in design.instances.items() if CLOCK_GATE.match(instance.cell)}
    if before_scan and scan_flops:
        failures.append(f"{len(scan_flops)} scan flops in a netlist said to be before scan insertion")
    if not before_scan and len(scan_flops) != len(flops):
        failures.append(f"{len(flops) - len(scan_flops)} flops have no scan input")
    wrong = []
    voted = {}
    voters = {}
    trees = {replica: set() for replica in range(3)}
    fanout = {replica: 0 for replica in range(3)}
    sinks = list(scan_flops.items()) + list(gates.items())
    for name, instance in sinks:
        if name in gates:
            match = GATE.search(name)
            expected = int(match["replica"]) if match else None
        else:
            expected = replica_of(name)
        net = design.pin_net(instance, "SCE")
        if expected is None:
            voter, problem = enable_voter(design, net, voters)
            if problem:
                wrong.append(f"{name}/SCE: {problem}")
            else:
                voted[name] = voter
            continue
        source, passed, inverted = trace_back(design, net)
        if source != f"scan_en_i[{expected}]" or inverted:
            wrong.append(f"{name}/SCE: expected scan_en_i[{expected}], found {source_name(source)}{' inverted' if inverted else ''}")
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
        failures.append(f"{len(wrong)} scan enables on the wrong copy or not voted")

    # VOTERS OF THE SINGLE-COPY DATA
    # A voter shared by two bits of one code word turns one upset into a double error, which the
    # code cannot correct. Before scan insertion only the clock gates have a scan enable.
    if before_scan:
        print("  voted scan enables    not checked before scan insertion")
    else:
        voted_enables(design, voted, {name for name in gates if not GATE.search(name)}, failures)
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
    parser = argparse.ArgumentParser(description="Checks that every triplet keeps three replica flops and three voters per bit, that no logic cell feeds two replicas of one bit, that each replica takes its own scan enable copy and every single-copy flop and data clock gate a vote of the three, and that replicas are placed apart.")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, repeated")
    parser.add_argument("--netlist", help="gate-level Verilog")
    parser.add_argument("--def", dest="layout", help="placed or routed DEF")
    parser.add_argument("--min-gap", type=float, default=8.0, help="um between replica outlines")
    parser.add_argument("--max-fanout", type=int, help="largest fanout allowed in a scan enable tree")
    parser.add_argument("--before-scan", action="store_true", help="the netlist has no scan flops yet")
    parser.add_argument("--allow-shared", nargs=3, action="append", default=[], metavar=("TRIPLETS", "SOURCE", "REASON"),
                        help="logic shared by the replicas of owners matching TRIPLETS is allowed where each of its sources "
                             "(flops, ports, macros) matches one of the comma-separated SOURCE patterns, for the written REASON; "
                             "* matches any part of a name and {owner} in SOURCE the triplet's own name; repeated")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.layout:
        parser.error("give --netlist, --def or both")
    allowances = []
    for target, source, reason in arguments.allow_shared:
        if not reason.strip():
            parser.error(f"allowed sharing of {target} from {source} has no reason")
        allowances.append((target, source, reason.strip()))

    failures = []
    try:
        library = physical.read_library(arguments.lef)
        if arguments.netlist:
            fanout = check_netlist(arguments.netlist, library, failures, allowances, arguments.before_scan)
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
