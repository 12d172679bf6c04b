#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

CONTROL = r"_(out_valid|in_credit|in_credit_vc|ready)_o$|^axi_(awready|wready|bvalid|arready|rvalid)_o$"
PORT = re.compile(r"^\s*(input|output|inout)\b[^;]*?(\w+)\s*(?:,|\)\s*;|$)")


def ports_of(path, top):
    """Names and directions of the ANSI port list of module top."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, flags=re.S)
    if not match:
        return None
    header = match.group()
    ports = {}
    for line in header.splitlines():
        found = PORT.match(line)
        if found:
            ports[found.group(2)] = found.group(1)
    return ports


def testbench(top, ports, clocks, resets, control, reset_cycles, check_cycles):
    """Clocks with rising edges aligned, every reset falling at 1 ns so that asynchronous resets
    see an edge, all other inputs held at 0, and every control output watched from reset release on."""
    fastest = min(clocks.values())
    lines = ["`timescale 1ns / 1ps", "module four_state_tb;"]
    for name in clocks:
        lines.append(f"  logic {name}_tb = 1'b0;")
    for name in resets:
        lines.append(f"  logic {name}_tb = 1'b1;")
    lines.append("  int unknown = 0;")
    lines.append("  int checked = 0;")
    lines.append(f"  bit reported [{len(control)}];")
    lines.append("")
    for name, period in clocks.items():
        lines.append(f"  initial begin #{fastest / 2:g}; forever begin {name}_tb = ~{name}_tb; #{period / 2:g}; end end")
    lines.append("")
    connections = []
    for name, direction in ports.items():
        if name in clocks or name in resets:
            connections.append(f".{name}({name}_tb)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    lines.append("")
    clock = min(clocks, key=clocks.get)
    lines.append("  initial begin")
    lines.append("    #1;")
    for name in resets:
        lines.append(f"    {name}_tb = 1'b0;")
    lines.append(f"    repeat ({reset_cycles}) @(posedge {clock}_tb);")
    lines.append(f"    @(negedge {clock}_tb);")
    for name in resets:
        lines.append(f"    {name}_tb = 1'b1;")
    lines.append(f"    repeat ({check_cycles}) begin")
    lines.append(f"      @(negedge {clock}_tb);")
    lines.append(f"      checked += {len(control)};")
    for index, name in enumerate(control):
        lines.append(f"      if ($isunknown(dut.{name})) begin")
        lines.append(f"        if (!reported[{index}]) $display(\"four state: {name} = %b at %0t\", dut.{name}, $time);")
        lines.append(f"        reported[{index}] = 1'b1;")
        lines.append("        unknown++;")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    $display(\"four state: %0d samples of {len(control)} control outputs, %0d unknown\", checked, unknown);")
    lines.append("    if (unknown == 0) $display(\"four state: NO UNKNOWN CONTROL OUTPUT\");")
    lines.append("    else $error(\"four state: control outputs unknown after reset\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Runs the RTL from unknown state through reset and fails when a control output is unknown afterwards.")
    parser.add_argument("--design", help="sign-off design description with top, files, clocks and resets")
    parser.add_argument("--top", help="top module, in place of the description's")
    parser.add_argument("--file", action="append", default=[], help="RTL source, in place of the description's, repeated")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS, in place of the description's")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port, in place of the description's")
    parser.add_argument("--model", action="append", default=[], help="cell or macro simulation model, repeated")
    parser.add_argument("--define", action="append", default=[], help="macro for the models, such as FUNCTIONAL")
    parser.add_argument("--control", default=CONTROL, help="pattern of the control outputs")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs; {files} is the file list and {top} the testbench")
    parser.add_argument("--work", required=True, help="folder for the testbench, file list and log")
    parser.add_argument("--reset-cycles", type=int, default=8, help="cycles of the fastest clock in reset")
    parser.add_argument("--check-cycles", type=int, default=64, help="cycles watched after reset")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    failures = []
    top = arguments.top
    files = list(arguments.file)
    clocks = {}
    resets = list(arguments.reset)
    if arguments.design:
        with open(arguments.design) as handle:
            description = json.load(handle)
        base = os.path.dirname(os.path.abspath(arguments.design))
        top = top or description["top"]
        files = files or [os.path.join(base, path) for path in description["files"]]
        if not arguments.clock:
            clocks = {clock["port"]: float(clock["period_ns"]) for clock in description.get("clocks", [])}
        if not resets:
            for reset in [description.get("reset")] + description.get("more_resets", []):
                if reset and reset.get("active") != "low":
                    failures.append(f"reset {reset['port']} is not active low")
                elif reset:
                    resets.append(reset["port"])
    for item in arguments.clock:
        name, _, period = item.partition("=")
        clocks[name] = float(period)
    if not top or not files or not clocks or not resets:
        parser.error("give --design, or --top, --file, --clock and --reset")

    ports = None
    for path in files:
        ports = ports_of(path, top) or ports
        if ports:
            break
    if not ports:
        failures.append(f"no port list of {top} found in the sources")
    else:
        control = [name for name, direction in ports.items() if direction == "output" and re.search(arguments.control, name)]
        missing = [name for name in list(clocks) + resets if name not in ports]
        if missing:
            failures.append(f"{top} has no port {', '.join(missing)}")
        if not control:
            failures.append(f"no output of {top} matches {arguments.control}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("four state: FAIL")
        return 1

    # SIMULATION
    os.makedirs(arguments.work, exist_ok=True)
    bench = os.path.join(arguments.work, "four_state_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top, ports, clocks, resets, control, arguments.reset_cycles, arguments.check_cycles))
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        for define in arguments.define:
            handle.write(f"+define+{define}\n")
        for path in arguments.model + files + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    command = arguments.simulator.format(files=shlex.quote(file_list), top="four_state_tb")
    log = os.path.join(arguments.work, "simulation.log")
    print(f"four state: {top}, {len(control)} control outputs, clocks {' '.join(clocks)}, resets {' '.join(resets)}")
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=arguments.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = f"timed out after {arguments.timeout} s"
    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith("four state:")]
    for line in lines[:60]:
        print(line)
    if status != 0 or not any("NO UNKNOWN CONTROL OUTPUT" in line for line in lines):
        errors = [line for line in output.splitlines() if re.match(r"\s*(error|fatal)\b", line, re.I)]
        for line in errors[:5]:
            print(f"  {line.strip()}")
        print(f"FAIL simulator status {status}, log in {log}")
        print("four state: FAIL")
        return 1
    print("four state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
