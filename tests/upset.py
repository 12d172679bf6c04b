#!/usr/bin/env python3
import argparse
import csv
import json
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HARNESS_TOP = "upset_tb"
HERE = os.path.dirname(os.path.abspath(__file__))
HARNESS = os.path.join(HERE, "upset_tb.sv")
PROBES = os.path.join(HERE, "upset_probes.sv")
SUFFIX = "_reference"

# Every triplet and synchronizer of the router must fall in exactly one class.
CLASSES = [
    ("route compute", r"u_input_\w+\.g_vc\[\d+\]\.g_entry\[\d+\]\.u_tag"),
    ("input pointers and control", r"u_input_\w+\.u_control"),
    ("VC and switch allocation", r"u_switch_alloc\.g_(input|output)\[\d+\]\.(g_vc\[\d+\]\.)?u_\w+"),
    ("credit counters", r"u_output_\w+\.u_credit"),
    ("output VC state", r"u_output_\w+\.u_busy"),
    ("link registers and readiness",
     r"u_input_\w+\.(u_link_rx\.u_pins|u_credit|u_ready|u_readiness)|u_output_\w+\.u_link_tx\.u_(credit|send)"),
    ("error counters", r"u_error_counters\.(g_\w+\[\d+\]\.)?u_\w+"),
    ("port status", r"u_status"),
    ("configuration registers", r"u_cfg_regs\.u_\w+"),
    ("reset synchronizer last stages", r"u_reset_\w+"),
]

# Each synchronizer's release is followed by one upset, of the synchronizer itself or of a triplet
# that it resets.
RELEASES = {
    "core": {"synchronizer": "u_reset_core", "domain": "core", "reset": "async"},
    "readout": {"synchronizer": "u_reset_readout", "domain": "core", "reset": "sync"},
    "registers": {"synchronizer": "u_reset_registers", "domain": "cfg", "reset": "sync"},
}
RELEASES_REQUIRED = ("core", "registers")
RELEASE_ENTRIES = 12

REASONS = {
    "voter": "not reloaded with the voted value at the next edge",
    "gate": "gate not forced open at the next edge",
    "value": "the upset changed the triplet's value against the unflipped copy",
    "split": "triplet split before its upset",
    "output": "an output differs from the unflipped copy",
}

LINE = re.compile(r"^UPSET (SITE|LISTED|FLIP|LATE|SKIP|SPLIT|OUTPUT|RESULT)((?: [a-z]+=\S*)+)(?: (.*))?$")
FIELDS = {
    "SITE": {"site", "width", "gated", "reset", "kind", "domain", "unflipped"},
    "LISTED": {"sites", "unflipped"},
    "FLIP": {"n", "kind", "site", "replica", "bit", "cycle", "domain", "gated", "enable", "opened", "edges", "copy"},
    "LATE": {"n", "kind", "site", "replica", "bit", "cycle", "domain", "gated", "enable", "opened", "edges", "copy"},
    "SKIP": {"release", "cycle"},
    "SPLIT": {"n", "site", "cycle"},
    "OUTPUT": {"cycle", "upset", "outputs"},
    "RESULT": {"planned", "done", "released", "skipped", "outputs", "copies", "open"},
}


def fail(message):
    print(f"UPSET CHECK FAIL {message}")
    sys.exit(1)


# DESIGN COPIES
def ports_of(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, flags=re.S)
    if not header:
        fail(f"no module {top} in {path}")
    ports = re.findall(r"\b(input|output)\s+logic\s*(?:\[([^\]]*)\]\s*)?(\w+)", header.group())
    if not ports:
        fail(f"no ports read from module {top} in {path}")
    return ports


def copied(files, folder):
    root = os.path.join(folder, "tree")
    for path in files:
        target = os.path.join(root, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
    return root, [os.path.join(root, path) for path in files]


def apply_patch(root, patch):
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", root, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")


def renamed(files, folder):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", open(path).read(), flags=re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in files:
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(1) + SUFFIX, open(path).read()))
        copies.append(target)
    return copies


# The unflipped copy takes the pins of the one under the bench. A triplicated output (three copies
# of one bit, or of a VC number) is compared by its vote.
def reference_include(ports, top, path):
    connections = []
    for direction, _, name in ports:
        connections.append(f".{name}(bench.dut.{name})" if direction == "input" else f".{name}()")
    lines = [f"  {top}{SUFFIX} reference (", "    " + ",\n    ".join(connections), "  );", ""]
    lines += [
        "  function automatic logic [63:0] vote(logic [63:0] copies, int width);",
        "    logic [63:0] mask;",
        "    logic [63:0] a;",
        "    logic [63:0] b;",
        "    logic [63:0] c;",
        "    mask = (64'd1 << width) - 64'd1;",
        "    a = copies & mask;",
        "    b = (copies >> width) & mask;",
        "    c = (copies >> (2 * width)) & mask;",
        "    return (a & b) | (b & c) | (a & c);",
        "  endfunction",
        "",
        "  function automatic string differing_outputs();",
        "    string differing = \"\";",
    ]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    tripled = []
    for width, name in outputs:
        under, other = f"bench.dut.{name}", f"reference.{name}"
        if re.fullmatch(r"\s*2\s*:\s*0\s*|\s*3\s*\*\s*\w+\s*-\s*1\s*:\s*0\s*", width):
            tripled.append(name)
            copy = f"$bits({under}) / 3"
            condition = f"vote(64'({under}), {copy}) !== vote(64'({other}), {copy})"
        else:
            condition = f"{under} !== {other}"
        lines.append(f"    if ({condition}) differing = {{differing, \" {name}\"}};")
    if not tripled:
        fail(f"no triplicated output found among the ports of {top}")
    lines += ["    return differing;", "  endfunction", "", "  function automatic bit copies_differ();"]
    lines.append("    return " + "\n      || ".join(f"bench.dut.{name} !== reference.{name}" for name in tripled) + ";")
    lines += ["  endfunction", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def file_list(path, defines, models, sources, include):
    with open(path, "w") as handle:
        for name in defines:
            handle.write(f"+define+{name}\n")
        handle.write(f"+incdir+{include}\n")
        for source in models + sources:
            handle.write(os.path.abspath(source) + "\n")


# RUNS
def simulate(job):
    started = time.time()
    with open(job["log"], "w") as log:
        try:
            job["status"] = subprocess.run(job["command"], stdout=log, stderr=subprocess.STDOUT,
                                           timeout=job["timeout"]).returncode
        except subprocess.TimeoutExpired:
            job["status"] = "time-out"
    job["seconds"] = time.time() - started
    return job


def read_log(job):
    """Returns the parsed UPSET lines of a run, its bench verdict and every problem found."""
    found = {"SITE": [], "LISTED": [], "FLIP": [], "LATE": [], "SKIP": [], "SPLIT": [], "OUTPUT": [], "RESULT": [], "bench": None,
             "problems": [], "fatal": []}
    for line in open(job["log"], errors="replace").read().splitlines():
        line = line.strip()
        if line in ("BENCH PASS", "BENCH FAIL"):
            found["bench"] = line
        if "upset:" in line:
            found["fatal"].append(line)
        if not line.startswith("UPSET"):
            continue
        match = LINE.match(line)
        if not match:
            found["problems"].append(f"unparsed line: {line}")
            continue
        kind = match.group(1)
        fields = dict(item.split("=", 1) for item in match.group(2).split())
        if kind == "OUTPUT" and match.group(3):
            fields["outputs"] += " " + match.group(3)
        if set(fields) != FIELDS[kind]:
            found["problems"].append(f"unparsed line: {line}")
            continue
        found[kind].append(fields)
    if job["status"] != 0:
        found["problems"].append(f"simulator status {job['status']} (log {job['log']})")
    for line in found["fatal"][:3]:
        found["problems"].append(line)
    return found


# SITES
def list_sites(simulator, files, plusargs, work, timeout):
    job = {"command": command_of(simulator, files, plusargs + ["+upset_list"]), "log": os.path.join(work, "sites.log"),
           "timeout": timeout}
    simulate(job)
    found = read_log(job)
    if found["problems"]:
        fail("listing the flops: " + "; ".join(found["problems"]))
    if not found["LISTED"]:
        fail(f"listing the flops gave no summary line (log {job['log']})")
    sites = {}
    for fields in found["SITE"]:
        if fields["domain"] not in ("core", "cfg"):
            fail(f"{fields['site']} is clocked by neither clk_i nor clk_cfg_i")
        if fields["unflipped"] != "1":
            fail(f"{fields['site']} has no twin in the unflipped copy")
        fields["width"] = int(fields["width"])
        fields["gated"] = fields["gated"] == "1"
        sites[fields["site"]] = fields
    if not sites:
        fail(f"the flop list is empty (log {job['log']})")
    if len(sites) != int(found["LISTED"][0]["sites"]):
        fail(f"{len(sites)} flops listed of {found['LISTED'][0]['sites']}")
    for path, fields in sites.items():
        classes = [name for name, pattern in CLASSES if re.fullmatch(pattern, path)]
        if len(classes) != 1:
            fail(f"{path} falls in {len(classes)} classes: {classes}")
        fields["class"] = classes[0]
    for name, _ in CLASSES:
        if not any(fields["class"] == name for fields in sites.values()):
            fail(f"class {name} has no flop")
    for release, rule in RELEASES.items():
        if rule["synchronizer"] not in sites:
            fail(f"no synchronizer {rule['synchronizer']} for the {release} release")
    return sites


def command_of(simulator, files, plusargs):
    return shlex.split(simulator.replace("{files}", files).replace("{top}", HARNESS_TOP)) + plusargs


# PLANS
def group_of(fields):
    return (fields["class"], fields["domain"], fields["gated"])


# One upset of each class, clock domain and gating, gated ones while the gate is shut, then the
# sample or every replica of every bit, then the upsets that wait for a synchronizer's release.
# Each line is kind, flop, replica, bit, cycles to wait and time in percent of the period.
def plan(sites, rng, flips, every):
    entries = []
    paths = sorted(sites)
    groups = {}
    for path in paths:
        groups.setdefault(group_of(sites[path]), []).append(path)
    for key in sorted(groups, key=str):
        path = rng.choice(groups[key])
        entries.append(("closed" if sites[path]["gated"] else "traffic", path, rng.randrange(3),
                        rng.randrange(sites[path]["width"]), rng.randint(1, 8), rng.randint(25, 80)))
    bits = [(path, index) for path in paths for index in range(sites[path]["width"])]
    if every:
        everything = [(path, index, replica) for path, index in bits for replica in range(3)]
        rng.shuffle(everything)
        entries += [("traffic", path, replica, index, rng.randint(1, 3), rng.randint(25, 80))
                    for path, index, replica in everything]
    else:
        for _ in range(flips):
            path, index = rng.choice(bits)
            entries.append(("traffic", path, rng.randrange(3), index, rng.randint(1, 8), rng.randint(25, 80)))
    for release, rule in RELEASES.items():
        triplets = [path for path in paths if sites[path]["kind"] == "triplet" and sites[path]["domain"] == rule["domain"]
                    and sites[path]["reset"] == rule["reset"]]
        gated = [path for path in triplets if sites[path]["gated"]] or triplets
        ungated = [path for path in triplets if not sites[path]["gated"]] or triplets
        first = rng.randrange(3)
        for k in range(first, first + RELEASE_ENTRIES):
            path = [rule["synchronizer"], rng.choice(gated), rng.choice(ungated)][k % 3]
            entries.append((release, path, rng.randrange(3), rng.randrange(sites[path]["width"]), 0, rng.randint(25, 80)))
    return entries


def write_plan(entries, path):
    with open(path, "w") as handle:
        for entry in entries:
            handle.write(" ".join(str(item) for item in entry) + "\n")


# VERDICT
# A replica still wrong after the next edge is reported by the harness at that edge, with what its
# gate did there.
def late_reason(fields):
    if fields["gated"] == "1" and fields["enable"] == "0" and fields["opened"] == "0":
        return "gate"
    return "voter"


def describe(fields):
    return (f"{fields['site']} bit {fields['bit']} replica {fields['replica']}, {fields['domain']}, "
            f"{'gated' if fields['gated'] == '1' else 'ungated'}, enable {fields['enable']}, opened {fields['opened']} "
            f"(upset {fields['n']}, cycle {fields['cycle']})")


def main():
    parser = argparse.ArgumentParser(description="Upsets one replica of one triplicated flop at a time during bench runs.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", required=True,
                        help="plusargs of one bench run without their plus signs, joined by commas (test=workload,cycles=9000)")
    parser.add_argument("--seeds", default="1", help="comma-separated seeds of the bench and the sample")
    parser.add_argument("--flips", type=int, default=40, help="random upsets per run")
    parser.add_argument("--every", action="store_true", help="the first run upsets every replica of every bit")
    parser.add_argument("--patch", help="a fault in the RTL, applied to a copy")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one simulation")
    parser.add_argument("--show", type=int, default=1000, help="flops listed per class")
    args = parser.parse_args()

    simulator = shlex.split(args.simulator)
    if not simulator or shutil.which(simulator[0]) is None:
        fail(f"simulator '{args.simulator}' not found")
    design = json.load(open(args.design))
    top = design["top"]
    rtl = design["files"]
    bench = design["bench"]["files"]
    period = design["clocks"][0]["period_ns"]
    seeds = [int(seed) for seed in args.seeds.split(",")]
    work = os.path.abspath(args.work)
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)

    # design under the bench and its unflipped copy
    root, under_test = copied(rtl, work)
    if args.patch:
        apply_patch(root, args.patch)
    top_file = next((path for path in under_test if re.search(rf"^\s*module\s+{top}\b", open(path).read(), re.M)), None)
    if top_file is None:
        fail(f"no RTL file holds module {top}")
    reference = renamed(under_test, os.path.join(work, "reference"))
    reference_include(ports_of(top_file, top), top, os.path.join(work, "upset_reference.svh"))
    files = os.path.join(work, "upset.f")
    file_list(files, args.define, args.model, under_test + reference + [PROBES] + bench + [HARNESS], work)

    started = time.time()
    sites = list_sites(args.simulator, files, [f"+period_ns={period:g}", "+test=latency"], work, args.timeout)

    jobs = []
    for seed in seeds:
        for number, run in enumerate(args.run):
            words = ["+" + word for word in run.split(",")]
            name = f"{run},seed={seed}"
            rng = random.Random(f"{seed}:{run}")
            entries = plan(sites, rng, args.flips, args.every and seed == seeds[0] and number == 0)
            plan_file = os.path.join(work, "logs", f"{name}.plan")
            write_plan(entries, plan_file)
            plusargs = words + [f"+seed={seed}", f"+period_ns={period:g}", f"+upset_plan={plan_file}"]
            jobs.append({"run": name, "command": command_of(args.simulator, files, plusargs),
                         "log": os.path.join(work, "logs", f"{name}.log"), "timeout": args.timeout,
                         "planned": sum(1 for entry in entries if entry[0] in ("traffic", "closed"))})
    with open(os.path.join(work, "commands.txt"), "w") as handle:
        for job in jobs:
            handle.write(shlex.join(job["command"]) + "\n")
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 2))) as pool:
        done = list(pool.map(simulate, jobs))

    # every run
    failures = []
    flips = []
    for job in done:
        found = read_log(job)
        failures += [(job["run"], problem) for problem in found["problems"]]
        if found["bench"] != "BENCH PASS":
            failures.append((job["run"], f"the bench did not pass (log {job['log']})"))
        if len(found["RESULT"]) != 1:
            failures.append((job["run"], f"no summary line (log {job['log']})"))
            continue
        result = {key: int(value) for key, value in found["RESULT"][0].items()}
        job["result"] = result
        if result["planned"] != job["planned"]:
            failures.append((job["run"], f"{result['planned']} upsets read of {job['planned']} planned"))
        if result["done"] < result["planned"] or result["open"]:
            failures.append((job["run"], f"the run ended after {result['done']} of {result['planned']} upsets"))
        if result["outputs"] > 0:
            first = found["OUTPUT"][0] if found["OUTPUT"] else {"cycle": "?", "upset": "?", "outputs": "?"}
            failures.append((job["run"], f"{REASONS['output']} in {result['outputs']} cycles, first in cycle "
                                         f"{first['cycle']} during or after upset {first['upset']}:{first['outputs']}"))
        for fields in found["SPLIT"]:
            failures.append((job["run"], f"{REASONS['split']}: {fields['site']} (upset {fields['n']}, cycle {fields['cycle']})"))
        for fields in found["LATE"]:
            failures.append((job["run"], f"{REASONS[late_reason(fields)]}: {describe(fields)}"))
        late = {fields["n"] for fields in found["LATE"]}
        for fields in found["FLIP"]:
            if fields["site"] not in sites:
                failures.append((job["run"], f"upset of {fields['site']}, which was not listed"))
                continue
            fields["run"] = job["run"]
            fields["class"] = sites[fields["site"]]["class"]
            flips.append(fields)
            if fields["edges"] != "1" and fields["n"] not in late:
                failures.append((job["run"], f"recovered after {fields['edges']} edges with no report at the first: "
                                             f"{describe(fields)}"))
            if fields["edges"] != "none" and fields["copy"] != "same":
                failures.append((job["run"], f"{REASONS['value']}: {describe(fields)}"))
    if not flips:
        failures.append(("all", "no upset was made"))

    # coverage of the classes
    groups = {group_of(fields) for fields in sites.values()}
    for key in sorted(groups, key=str):
        if not any((fields["class"], fields["domain"], fields["gated"] == "1") == key for fields in flips):
            failures.append(("all", f"no upset of {key[0]}, {key[1]}, {'gated' if key[2] else 'ungated'}"))
    for name, domain, gated in sorted(groups, key=str):
        if gated and not any(fields["class"] == name and fields["domain"] == domain and fields["gated"] == "1"
                             and fields["enable"] == "0" for fields in flips):
            failures.append(("all", f"no upset of {name} ({domain}) while its gate was closed"))
    for release in RELEASES_REQUIRED:
        if not any(fields["kind"] == release for fields in flips):
            failures.append(("all", f"no upset in the first cycle after the {release} release"))

    # REPORT
    print(f"{'class':32} {'flops':>5} {'bits':>5} {'upsets':>6} {'gated':>6} {'closed':>6} {'core':>5} {'cfg':>5} "
          f"{'reset':>5}  edges to recovery")
    for name, _ in CLASSES:
        members = [fields for fields in sites.values() if fields["class"] == name]
        hits = [fields for fields in flips if fields["class"] == name]
        edges = sorted({fields["edges"] for fields in hits})
        print(f"{name:32} {len(members):>5} {sum(fields['width'] for fields in members):>5} {len(hits):>6} "
              f"{sum(fields['gated'] == '1' for fields in hits):>6} "
              f"{sum(fields['gated'] == '1' and fields['enable'] == '0' for fields in hits):>6} "
              f"{sum(fields['domain'] == 'core' for fields in hits):>5} {sum(fields['domain'] == 'cfg' for fields in hits):>5} "
              f"{sum(fields['kind'] in RELEASES for fields in hits):>5}  {', '.join(edges)}")
    print("\ngated: the replica has a clock gate; closed: its own enable was low at the next edge, so only the")
    print("forced opening could reload it; reset: made in the first cycle after a synchronizer's release")
    for name, _ in CLASSES:
        hits = [fields for fields in flips if fields["class"] == name]
        print(f"\n{name}:")
        for fields in hits[:args.show]:
            notes = []
            if fields["gated"] == "1":
                notes.append("gate closed" if fields["enable"] == "0" else "gate open")
            if fields["kind"] in RELEASES:
                notes.append(f"first cycle after the {fields['kind']} release")
            print(f"  {fields['site']}[{fields['bit']}] r{fields['replica']} {fields['domain']} cycle {fields['cycle']} "
                  f"{fields['run'].split(',')[0].split('=')[-1]}: {fields['edges']} edge" + (f" ({', '.join(notes)})" if notes else ""))
        if len(hits) > args.show:
            print(f"  and {len(hits) - args.show} more in {os.path.join(work, 'upsets.csv')}")
    with open(os.path.join(work, "upsets.csv"), "w", newline="") as handle:
        table = csv.DictWriter(handle, ["run", "n", "kind", "class", "site", "bit", "replica", "domain", "gated", "enable",
                                        "opened", "cycle", "edges", "copy"], extrasaction="ignore")
        table.writeheader()
        table.writerows(flips)
    print()
    for job in done:
        result = job.get("result", {})
        print(f"run {job['run']}: {result.get('done', '?')} upsets during traffic, {result.get('released', '?')} after a "
              f"release, {result.get('copies', '?')} cycles with one output copy off, {job['seconds']:.0f} s")
    print(f"{len(sites)} triplets and synchronizers, {len(flips)} upsets in {len(done)} runs, {time.time() - started:.0f} s")
    if failures:
        for run, problem in failures:
            print(f"UPSET CHECK FAIL {run}: {problem}")
        sys.exit(1)
    print(f"UPSET CHECK PASS: {len(flips)} upsets, each replica back with the other two at its next edge, "
          "no output changed")


if __name__ == "__main__":
    main()
