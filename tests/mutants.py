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
import threading
import time
from concurrent.futures import ThreadPoolExecutor

HARNESS_TOP = "mutant_compare_tb"
DIRECTED_HARNESS_TOP = "mutant_directed_tb"
HERE = os.path.dirname(os.path.abspath(__file__))
PROBES = os.path.join(HERE, "mutant_probes.sv")
COMPARE = os.path.join(HERE, "mutant_compare.svh")
RESULT = re.compile(r"^MUTANT RESULT (.*)$")
DETAIL = re.compile(r"^MUTANT (SPLIT|GATE|OUTPUT|PROBES) (.*)$")
DIRECTED_ERROR = re.compile(r"^DIRECTED ERROR (.*)$")
UPSET = re.compile(r"^\s*upset\s+(\S+)\s+([0-2])\s+(\d+)\b")
SELECT = re.compile(r"^module signoff_select\(output \[(\d+):0\] on\);", re.M)
VERDICTS = {"caught", "survived"}
RUN_TIMEOUT_S = 1800                 # the longest directed run took 790 s on a loaded host
SECONDS_LOCK = threading.Lock()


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
def harness(ports, top, path, module=HARNESS_TOP, stimulus="mesh_router_tb", upsets=()):
    lines = ["`timescale 1ns/1ps", "", f"module {module};", "", f"  {stimulus} bench ();", ""]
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
    lines += ["    return differing;", "  endfunction", ""]
    if upsets:
        # The same flop is flipped in both copies at the moment that the directed case asks for.
        lines += ["  always @(bench.upset_now) begin"]
        for target, mutant_flop, reference_flop in upsets:
            lines += [f"    if (bench.upset_target == \"{target}\") begin",
                      f"      bench.dut.{mutant_flop} = ~bench.dut.{mutant_flop};",
                      f"      reference.{reference_flop} = ~reference.{reference_flop};",
                      "      bench.upsets_applied++;",
                      "    end"]
        lines += ["  end", ""]
    lines += [f"  `include \"{os.path.basename(COMPARE)}\"", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# UPSETS OF DIRECTED CASES
# A case names a flop as the triplet instance, the replica and the bit. In the RTL that is the
# replica's own variable. The flat netlist of the sign-off run names its flops by number, so the
# flop is found as the input of the triplet's first voter that reads that replica.
def upsets_of(cases):
    targets = []
    for case in cases:
        for line in open(case):
            match = UPSET.match(line)
            if match:
                target = (match.group(1), int(match.group(2)), int(match.group(3)))
                if target not in targets:
                    targets.append(target)
            elif line.strip().startswith("upset"):
                fail(f"{case}: upset line not understood: {line.strip()}")
    return targets


def rtl_flop(instance, replica, bit):
    return f"{instance}.replica{replica}[{bit}]"


def netlist_flop(text, instance, replica, bit):
    cell = re.search(r"sky130_fd_sc_hd__maj3_1\s+\\" + re.escape(f"{instance}.voter0.g_bit[{bit}].u_maj") + r"\s+\((.*?)\);",
                     text, flags=re.S)
    if not cell:
        fail(f"no voter of {instance} bit {bit} in the netlist, so its replica {replica} cannot be flipped")
    pin = re.search(r"\.%s\(\s*([\w$]+)(\[\d+\])?\s*\)" % "ABC"[replica], cell.group(1))
    if not pin:
        fail(f"voter of {instance} bit {bit} has no plain net on pin {'ABC'[replica]}")
    name, index = pin.group(1), pin.group(2) or ""
    if not re.search(rf"^\s*reg\s+(\[[^\]]*\]\s*)?{re.escape(name)}\s*;", text, flags=re.M):
        fail(f"{name}, replica {replica} of {instance} bit {bit}, is not a flop of the netlist")
    return name + index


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
    with SECONDS_LOCK, open(job["seconds_file"], "a") as handle:
        handle.write(f"{job['seconds']:8.1f} {status!s:>7} {job['mutant']} {job['run']}\n")
    return job


def read_run(job):
    lines = open(job["log"], errors="replace").read().splitlines()
    found = {"verdict": None, "result": None, "details": [], "error": None}
    for line in lines:
        line = line.strip()
        if line in ("BENCH PASS", "BENCH FAIL", "DIRECTED PASS", "DIRECTED FAIL"):
            found["verdict"] = line
        match = RESULT.match(line)
        if match:
            found["result"] = dict(item.split("=", 1) for item in match.group(1).split())
        match = DETAIL.match(line)
        if match:
            found["details"].append(line)
        match = DIRECTED_ERROR.match(line)
        if match and found["error"] is None:
            found["error"] = match.group(1)
    return found


def judge(mutant, runs):
    """Adds the verdict of one mutant from its runs, and returns a list of reasons it fails."""
    totals = {"outputs": 0, "split": 0, "state": 0, "macro": 0, "extra_gate": 0, "missed_gate": 0, "cycles": 0}
    problems = []
    mutant["details"] = []
    mutant["split_runs"] = []
    mutant["case_split"] = 0
    silent = []
    unpassed = []
    failed_cases = []
    for job in runs:
        found = read_run(job)
        result = found["result"]
        if result is None:
            silent.append(job)
            continue
        if found["verdict"] == "DIRECTED FAIL" and job["directed"]:
            failed_cases.append(f"{job['run']}: {found['error']}")
        elif found["verdict"] != job["pass"]:
            unpassed.append(job)
        if int(result["mutant_voters"]) == 0 or int(result["mutant_only"]) != 0:
            problems.append(f"run {job['run']}: {result['mutant_voters']} voter probes in the mutant, "
                            f"{result['mutant_only']} of them not in the reference")
        mutant["reference_only"] = int(result["reference_only"])
        mutant["voters"] = f"{result['mutant_voters']} of {result['reference_voters']}"
        for key in totals:
            totals[key] += int(result[key])
        if job["directed"]:
            mutant["case_split"] += int(result["split"])
        if int(result["split"]) > 0:
            mutant["split_runs"].append(f"{job['run']} from cycle {result['first_split']} for {result['split']} cycles")
        mutant["details"] += [f"{job['run']}: {line}" for line in found["details"]]
    if silent:
        problems.append(f"{len(silent)} of {len(runs)} runs gave no result (simulator status {silent[0]['status']}, "
                        f"log {silent[0]['log']})")
    if unpassed:
        problems.append(f"{len(unpassed)} of {len(runs)} runs did not end with their pass line (log {unpassed[0]['log']})")
    mutant.update(totals)
    mutant["seconds"] = sum(job["seconds"] for job in runs)
    if problems:
        mutant["verdict"] = "not judged"
        return problems
    # A directed case that fails its own check found a change at the pins that no bench run checks.
    if failed_cases:
        mutant["verdict"] = f"fails directed case {failed_cases[0]}"
        return [mutant["verdict"]]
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
    parser = argparse.ArgumentParser(description="Runs every bench run and directed case on each surviving mutant beside the unmutated RTL.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", help="output folder of the sign-off command's mutant check")
    parser.add_argument("--patch", action="append", default=[], help="a mutant given as a patch of the RTL")
    parser.add_argument("--rtl", action="store_true", help="the unmutated RTL under the bench, named rtl")
    parser.add_argument("--baseline", action="store_true", help="also compare the unmutated design with itself")
    parser.add_argument("--directed", help="the directed test top, which reads its case from +case=FILE")
    parser.add_argument("--directed-top", default="directed_tb")
    parser.add_argument("--case", action="append", default=[], help="a directed case, run beside the bench runs")
    parser.add_argument("--skip-bench", action="store_true", help="run the directed cases alone")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top}, and {builds} where it may keep builds for later runs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", help="comma-separated mutant numbers or patch names")
    args = parser.parse_args()

    if args.run and args.patch:
        fail("give either --run or --patch")
    if not (args.run or args.patch or args.rtl):
        fail("give --run, --patch or --rtl")
    if args.case and not args.directed:
        fail("directed cases need --directed")
    for path in ([args.directed] if args.directed else []) + args.case:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    design = json.load(open(args.design))
    rtl = design["files"]
    bench = design["bench"]["files"]
    top = design["top"]
    period = design["clocks"][0]["period_ns"]
    top_file = next((path for path in rtl if re.search(rf"^\s*module\s+{top}\b", open(path).read(), re.M)), None)
    if top_file is None:
        fail(f"no RTL file holds module {top}")
    ports = ports_of(top_file, top)

    stimuli = []
    if not args.skip_bench:
        for entry in design["bench"]["plusargs"]:
            stimuli.append({"name": ",".join(word.lstrip("+") for word in entry.split()), "plusargs": entry.split(),
                            "directed": False, "pass": "BENCH PASS"})
    for case in args.case:
        stimuli.append({"name": os.path.splitext(os.path.basename(case))[0], "plusargs": [f"+case={os.path.abspath(case)}"],
                        "directed": True, "pass": "DIRECTED PASS"})
    if not stimuli:
        fail("no run to make")
    upsets = upsets_of(args.case)

    work = args.work
    os.makedirs(work, exist_ok=True)
    reference = renamed_copy(rtl, module_names(rtl), "_reference", os.path.join(work, "reference"))
    harness_file = os.path.join(work, "harness.sv")
    harness(ports, top, harness_file)
    harnesses = {}

    # Each design under the bench gets one list for the bench runs and one for the directed cases.
    def lists_for(name, sources, netlist_text=None):
        lists = {}
        lists["bench"] = os.path.join(work, f"{name}.f")
        file_list(lists["bench"], args.define, args.model, sources + reference + [PROBES] + bench + [harness_file])
        if args.case:
            kind = "netlist" if netlist_text is not None else "rtl"
            if kind not in harnesses:
                flops = [(f"{instance} {replica} {bit}",
                          netlist_flop(netlist_text, instance, replica, bit) if netlist_text is not None else rtl_flop(instance, replica, bit),
                          rtl_flop(instance, replica, bit)) for instance, replica, bit in upsets]
                harnesses[kind] = os.path.join(work, f"harness_directed_{kind}.sv")
                harness(ports, top, harnesses[kind], DIRECTED_HARNESS_TOP, args.directed_top, flops)
            lists["directed"] = os.path.join(work, f"{name}.directed.f")
            file_list(lists["directed"], args.define, args.model, sources + reference + [PROBES] + [args.directed, harnesses[kind]])
        return lists

    # One build serves every mutant of the sign-off run, whose select module picks one by plusarg.
    mutants = []
    if args.run:
        survivors, netlist, count = survivors_of(args.run)
        lists = lists_for("run", [netlist], open(netlist).read())
        for survivor in survivors:
            survivor["lists"] = lists
        mutants = survivors
        if args.baseline:
            mutants.insert(0, {"name": "none", "draw": "-", "change": "the netlist with no mutant on", "lists": lists,
                               "plusargs": [f"+signoff_mutant={count}"], "baseline": True})
    if args.rtl:
        mutants.append({"name": "rtl", "draw": "-", "change": "the unmutated RTL", "lists": lists_for("rtl", rtl),
                        "plusargs": [], "baseline": True})
    for patch in args.patch:
        name = os.path.splitext(os.path.basename(patch))[0]
        folder = os.path.join(work, name)
        mutants.append({"name": name, "draw": "case", "change": patch_change(patch),
                        "lists": lists_for(name, patched_copy(rtl, patch, folder)), "plusargs": []})
    if args.only:
        wanted = set(args.only.split(","))
        mutants = [mutant for mutant in mutants if mutant["name"] in wanted or mutant.get("baseline")]
    if not mutants:
        fail("no mutant to check")

    simulator = shlex.split(args.simulator)
    if not simulator or shutil.which(simulator[0]) is None:
        fail(f"simulator '{args.simulator}' not found")
    # Builds are kept for one call only, so that a run never takes a build of another check.
    builds = os.path.join(work, "builds")
    shutil.rmtree(builds, ignore_errors=True)
    os.makedirs(builds)
    jobs = []
    for mutant in mutants:
        for stimulus in stimuli:
            files = mutant["lists"]["directed" if stimulus["directed"] else "bench"]
            harness_top = DIRECTED_HARNESS_TOP if stimulus["directed"] else HARNESS_TOP
            command = shlex.split(args.simulator.replace("{files}", files).replace("{top}", harness_top)
                                  .replace("{builds}", builds))
            command += stimulus["plusargs"] + [f"+period_ns={period:g}"] + mutant["plusargs"]
            log = os.path.join(work, "logs", f"{mutant['name']}.{stimulus['name']}.log")
            jobs.append({"mutant": mutant["name"], "run": stimulus["name"], "command": command, "log": log,
                         "directed": stimulus["directed"], "pass": stimulus["pass"],
                         "seconds_file": os.path.join(work, "seconds.txt")})
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    open(os.path.join(work, "seconds.txt"), "w").close()
    with open(os.path.join(work, "commands.txt"), "w") as handle:
        for job in jobs:
            handle.write(shlex.join(job["command"]) + "\n")

    # The directed cases go first, because the two saturation cases are the longest runs and would
    # otherwise hold up the end.
    started = time.time()
    order = sorted(jobs, key=lambda job: not job["directed"])
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        done = list(pool.map(simulate, order))
    elapsed = time.time() - started
    shutil.rmtree(builds, ignore_errors=True)

    # The unmutated design, as the netlist of the sign-off run (none) or as the RTL (rtl), must pass
    # every run and differ from the reference nowhere.
    failures = []
    rows = []
    baselines = []
    for mutant in mutants:
        runs = [job for job in done if job["mutant"] == mutant["name"]]
        problems = judge(mutant, runs)
        if mutant.get("baseline"):
            if problems and (mutant["verdict"] == "not judged" or mutant["verdict"].startswith("fails directed case")):
                failures += [(mutant["name"], problem) for problem in problems]
            elif any(mutant[key] for key in ("outputs", "split", "state", "macro", "extra_gate", "missed_gate")):
                failures.append((mutant["name"], "the unmutated design differs from itself"))
            else:
                baselines.append(f"{mutant['name']} ({mutant['change']}): {len(runs)} runs passed, {mutant['cycles']} cycles, "
                                 "no difference")
            continue
        failures += [(mutant["name"], problem) for problem in problems]
        rows.append(mutant)

    print(f"{'mutant':>16} {'draw':8} {'cycles':>8} {'split':>7} {'cases':>7} {'state':>7} {'gate+':>7} {'macro':>6} {'outputs':>8} {'s':>5}  verdict")
    for mutant in rows:
        print(f"{mutant['name']:>16} {mutant['draw']:8} {mutant['cycles']:>8} {mutant['split']:>7} {mutant['case_split']:>7} "
              f"{mutant['state']:>7} {mutant['extra_gate']:>7} {mutant['macro']:>6} {mutant['outputs']:>8} {mutant['seconds']:>5.0f}  "
              f"{mutant['verdict']}")
    for mutant in rows:
        print(f"\nmutant {mutant['name']}: {mutant['change']}")
        if mutant["split_runs"]:
            print("  split in " + ", ".join(mutant["split_runs"]))
        for line in mutant["details"][:6]:
            print(f"  {line}")
    for line in baselines:
        print(f"\nunmutated {line}")
    print(f"\n{len(jobs)} runs in {elapsed:.0f} s with {args.jobs} jobs")
    if failures:
        for name, problem in failures:
            print(f"MUTANT CHECK FAIL {name}: {problem}")
        sys.exit(1)
    print(f"MUTANT CHECK PASS: {len(rows)} mutants, each reached and outvoted or power only, no output changed")


if __name__ == "__main__":
    main()
