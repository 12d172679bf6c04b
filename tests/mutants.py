#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HARNESS_TOP = "mutant_compare_tb"
HERE = os.path.dirname(os.path.abspath(__file__))
PROBES = os.path.join(HERE, "mutant_probes.sv")
COMPARE = os.path.join(HERE, "mutant_compare.svh")
RESULT = re.compile(r"^MUTANT RESULT (.*)$")
DETAIL = re.compile(r"^MUTANT (SPLIT|GATE|OUTPUT|PROBES) (.*)$")
SELECT = re.compile(r"^module signoff_select\(output \[(\d+):0\] on\);", re.M)
VERDICTS = {"caught", "survived"}
RUN_TIMEOUT_S = 900


def fail(message):
    print(f"check-mutants: {message}", file=sys.stderr)
    sys.exit(1)


def ports_of(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, flags=re.S)
    if not header:
        fail(f"no module {top} in {path}")
    ports = re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group())
    if not ports:
        fail(f"no ports read from module {top} in {path}")
    return ports


# MUTANTS OF THE SIGN-OFF RUN
def survivors_of(run_dir):
    table = os.path.join(run_dir, "mutants", "mutants.csv")
    netlist = os.path.join(run_dir, "mutants", "mutated.v")
    for path in (table, netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing; run the sign-off command's mutant check first")
    with open(table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"number", "draw", "verdict", "run", "change"}:
        fail(f"{table}: unexpected columns")
    survivors = []
    numbers = set()
    for line, row in enumerate(rows, start=2):
        if not row["number"].isdigit() or row["draw"] not in ("all", "control") or row["verdict"] not in VERDICTS \
                or not row["change"]:
            fail(f"{table} line {line} not understood: {row}")
        if row["number"] in numbers:
            fail(f"{table} line {line} repeats mutant {row['number']}")
        numbers.add(row["number"])
        if row["verdict"] == "survived":
            survivors.append({"name": row["number"], "draw": row["draw"], "change": row["change"],
                              "plusargs": [f"+signoff_mutant={row['number']}"]})
    if {row["draw"] for row in rows} != {"all", "control"}:
        fail(f"{table} lacks one of the two draws")
    select = SELECT.search(open(netlist).read())
    if not select:
        fail(f"{netlist} has no mutant select module")
    count = int(select.group(1)) + 1
    for survivor in survivors:
        if int(survivor["name"]) >= count:
            fail(f"survivor {survivor['name']} is not among the {count} mutants of {netlist}")
    return survivors, netlist, count


# RTL COPIES
def module_names(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", open(path).read(), flags=re.M))
    return names


def renamed_copy(files, names, suffix, folder):
    os.makedirs(folder, exist_ok=True)
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    copies = []
    for path in files:
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(1) + suffix, open(path).read()))
        copies.append(target)
    return copies


def patched_copy(files, patch, folder):
    os.makedirs(folder, exist_ok=True)
    root = os.path.join(folder, "tree")
    for path in files:
        target = os.path.join(root, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(path) as source, open(target, "w") as handle:
            handle.write(source.read())
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", root, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")
    return [os.path.join(root, path) for path in files]


def patch_change(patch):
    for line in open(patch):
        if line.startswith("# "):
            return line[2:].strip()
    fail(f"{patch} has no '# ' line that describes its change")


# HARNESS
def harness(ports, top, path):
    lines = ["`timescale 1ns/1ps", "", f"module {HARNESS_TOP};", "", "  mesh_router_tb bench ();", ""]
    connections = []
    for direction, name in ports:
        source = f"bench.dut.{name}" if direction == "input" else ""
        connections.append(f".{name}({source})")
    lines.append(f"  {top}_reference reference (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    outputs = [name for direction, name in ports if direction == "output"]
    lines += ["", "  function automatic string differing_outputs();", "    string differing = \"\";"]
    for name in outputs:
        lines.append(f"    if (bench.dut.{name} !== reference.{name}) differing = {{differing, \" {name}\"}};")
    lines += ["    return differing;", "  endfunction", "", f"  `include \"{os.path.basename(COMPARE)}\"", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# RUNS
def file_list(path, defines, models, sources):
    with open(path, "w") as handle:
        for name in defines:
            handle.write(f"+define+{name}\n")
        handle.write(f"+incdir+{HERE}\n")
        for source in models + sources:
            handle.write(os.path.abspath(source) + "\n")


def simulate(job):
    started = time.time()
    with open(job["log"], "w") as log:
        try:
            status = subprocess.run(job["command"], stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    job["seconds"] = time.time() - started
    job["status"] = status
    return job


def read_run(job):
    lines = open(job["log"], errors="replace").read().splitlines()
    found = {"bench": None, "result": None, "details": []}
    for line in lines:
        line = line.strip()
        if line in ("BENCH PASS", "BENCH FAIL"):
            found["bench"] = line
        match = RESULT.match(line)
        if match:
            found["result"] = dict(item.split("=", 1) for item in match.group(1).split())
        match = DETAIL.match(line)
        if match:
            found["details"].append(line)
    return found


def judge(mutant, runs):
    """Adds the verdict of one mutant from its runs, and returns a list of reasons it fails."""
    totals = {"outputs": 0, "split": 0, "state": 0, "macro": 0, "extra_gate": 0, "missed_gate": 0, "cycles": 0}
    problems = []
    mutant["details"] = []
    mutant["split_runs"] = []
    silent = []
    unpassed = []
    for job in runs:
        found = read_run(job)
        result = found["result"]
        if result is None:
            silent.append(job)
            continue
        if found["bench"] != "BENCH PASS":
            unpassed.append(job)
        if int(result["mutant_voters"]) == 0 or int(result["mutant_only"]) != 0:
            problems.append(f"run {job['run']}: {result['mutant_voters']} voter probes in the mutant, "
                            f"{result['mutant_only']} of them not in the reference")
        mutant["reference_only"] = int(result["reference_only"])
        mutant["voters"] = f"{result['mutant_voters']} of {result['reference_voters']}"
        for key in totals:
            totals[key] += int(result[key])
        if int(result["split"]) > 0:
            mutant["split_runs"].append(f"{job['run']} from cycle {result['first_split']}")
        mutant["details"] += [f"{job['run']}: {line}" for line in found["details"]]
    if silent:
        problems.append(f"{len(silent)} of {len(runs)} runs gave no result (simulator status {silent[0]['status']}, "
                        f"log {silent[0]['log']})")
    if unpassed:
        problems.append(f"{len(unpassed)} of {len(runs)} runs did not end with BENCH PASS (log {unpassed[0]['log']})")
    mutant.update(totals)
    mutant["seconds"] = sum(job["seconds"] for job in runs)
    if problems:
        mutant["verdict"] = "not judged"
        return problems
    if totals["outputs"] > 0:
        mutant["verdict"] = "changes an output: gap in the bench's checks"
        return [mutant["verdict"]]
    if totals["split"] > 0:
        mutant["verdict"] = "reached and outvoted"
        return []
    if totals["extra_gate"] > 0 and totals["state"] == 0 and totals["macro"] == 0 and totals["missed_gate"] == 0:
        mutant["verdict"] = "power only: extra gate openings, every voter input and macro port as unmutated"
        return []
    mutant["verdict"] = "never reached: gap in the stimulus"
    return [mutant["verdict"]]


def main():
    parser = argparse.ArgumentParser(description="Runs every bench run on each surviving mutant beside the unmutated RTL.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", help="output folder of the sign-off command's mutant check")
    parser.add_argument("--patch", action="append", default=[], help="a mutant given as a patch of the RTL")
    parser.add_argument("--baseline", action="store_true", help="also compare the unmutated design with itself")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", help="comma-separated mutant numbers or patch names")
    args = parser.parse_args()

    if bool(args.run) == bool(args.patch):
        fail("give either --run or --patch")
    design = json.load(open(args.design))
    rtl = design["files"]
    bench = design["bench"]["files"]
    top = design["top"]
    period = design["clocks"][0]["period_ns"]
    plusargs = [entry.split() for entry in design["bench"]["plusargs"]]
    top_file = next((path for path in rtl if re.search(rf"^\s*module\s+{top}\b", open(path).read(), re.M)), None)
    if top_file is None:
        fail(f"no RTL file holds module {top}")
    ports = ports_of(top_file, top)

    work = args.work
    os.makedirs(work, exist_ok=True)
    reference = renamed_copy(rtl, module_names(rtl), "_reference", os.path.join(work, "reference"))
    harness_file = os.path.join(work, "harness.sv")
    harness(ports, top, harness_file)
    shared = reference + [PROBES] + bench + [harness_file]

    # One build serves every mutant of the sign-off run, whose select module picks one by plusarg.
    mutants = []
    if args.run:
        survivors, netlist, count = survivors_of(args.run)
        lists = os.path.join(work, "run.f")
        file_list(lists, args.define, args.model, [netlist] + shared)
        for survivor in survivors:
            survivor["files"] = lists
        mutants = survivors
        if args.baseline:
            mutants.insert(0, {"name": "none", "draw": "-", "change": "no mutant", "files": lists,
                               "plusargs": [f"+signoff_mutant={count}"], "baseline": True})
    for patch in args.patch:
        name = os.path.splitext(os.path.basename(patch))[0]
        folder = os.path.join(work, name)
        lists = os.path.join(work, f"{name}.f")
        file_list(lists, args.define, args.model, patched_copy(rtl, patch, folder) + shared)
        mutants.append({"name": name, "draw": "case", "change": patch_change(patch), "files": lists, "plusargs": []})
    if args.only:
        wanted = set(args.only.split(","))
        mutants = [mutant for mutant in mutants if mutant["name"] in wanted or mutant.get("baseline")]
    if not mutants:
        fail("no mutant to check")

    simulator = shlex.split(args.simulator)
    if not simulator or shutil.which(simulator[0]) is None:
        fail(f"simulator '{args.simulator}' not found")
    jobs = []
    for mutant in mutants:
        for entry in plusargs:
            run = ",".join(word.lstrip("+") for word in entry)
            command = shlex.split(args.simulator.replace("{files}", mutant["files"]).replace("{top}", HARNESS_TOP))
            command += entry + [f"+period_ns={period:g}"] + mutant["plusargs"]
            log = os.path.join(work, "logs", f"{mutant['name']}.{run}.log")
            jobs.append({"mutant": mutant["name"], "run": run, "command": command, "log": log})
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    with open(os.path.join(work, "commands.txt"), "w") as handle:
        for job in jobs:
            handle.write(shlex.join(job["command"]) + "\n")

    started = time.time()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        done = list(pool.map(simulate, jobs))
    elapsed = time.time() - started

    failures = []
    rows = []
    for mutant in mutants:
        runs = [job for job in done if job["mutant"] == mutant["name"]]
        problems = judge(mutant, runs)
        if mutant.get("baseline"):
            if mutant["verdict"] == "not judged":
                failures += [("none", problem) for problem in problems]
            elif any(mutant[key] for key in ("outputs", "split", "state", "macro", "extra_gate", "missed_gate")):
                failures.append(("none", "the unmutated design differs from itself"))
            continue
        failures += [(mutant["name"], problem) for problem in problems]
        rows.append(mutant)

    print(f"{'mutant':>16} {'draw':8} {'cycles':>8} {'split':>7} {'state':>7} {'gate+':>7} {'macro':>6} {'outputs':>8} {'s':>5}  verdict")
    for mutant in rows:
        print(f"{mutant['name']:>16} {mutant['draw']:8} {mutant['cycles']:>8} {mutant['split']:>7} {mutant['state']:>7} "
              f"{mutant['extra_gate']:>7} {mutant['macro']:>6} {mutant['outputs']:>8} {mutant['seconds']:>5.0f}  {mutant['verdict']}")
    for mutant in rows:
        print(f"\nmutant {mutant['name']}: {mutant['change']}")
        if mutant["split_runs"]:
            print("  split in " + ", ".join(mutant["split_runs"]))
        for line in mutant["details"][:6]:
            print(f"  {line}")
    print(f"\n{len(jobs)} runs in {elapsed:.0f} s with {args.jobs} jobs")
    if failures:
        for name, problem in failures:
            print(f"MUTANT CHECK FAIL {name}: {problem}")
        sys.exit(1)
    print(f"MUTANT CHECK PASS: {len(rows)} mutants, each reached and outvoted or power only, no output changed")


if __name__ == "__main__":
    main()
