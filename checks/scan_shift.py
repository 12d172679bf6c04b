#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

import netlist as verilog

LATCH = re.compile(r"__dl[a-z]*_\d+$")
FIXED_INPUTS = {"scan_en_i": "'1", "test_mode_i": "'1", "rst_ni": "'1", "rst_cfg_ni": "'1"}
CLOCKS = ("clk_i", "clk_cfg_i")


def testbench(top, ports, lengths, extra, period):
    """A testbench that shifts a different pseudo-random stream into every chain and compares
    each scan output with its input, delayed by the chain's length."""
    chains = len(lengths)
    cycles = max(lengths) + extra
    inputs = sorted({re.sub(r"\[\d+\]$", "", name) for name, direction in ports.items() if direction == "input"})
    connections = []
    for name in inputs:
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name == "scan_in_i":
            connections.append(f".{name}(scan_in)")
        else:
            value = FIXED_INPUTS.get(name, "'0")
            connections.append(f".{name}({value})")
    connections.append(".scan_out_o(scan_out)")
    length_list = ", ".join(str(length) for length in lengths)
    return f"""`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

  logic               clock = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent [CYCLES + 1];
  logic [31:0]        state [CHAINS];
  int                 errors [CHAINS];
  int                 first_error [CHAINS];
  int                 failed;

  always #{period / 2:g} clock = ~clock;

  {top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'hace1_0001 + 32'h9e37_79b9 * k;
      errors[k] = 0;
      first_error[k] = -1;
    end
    scan_in = '0;
    @(negedge clock);
    for (int n = 1; n <= CYCLES; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = {{state[k][30:0], state[k][31] ^ state[k][21] ^ state[k][1] ^ state[k][0]}};
        scan_in[k] = state[k][0];
      end
      sent[n] = scan_in;
      @(posedge clock);
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= LENGTH[k] && scan_out[k] !== sent[n - LENGTH[k] + 1][k]) begin
          if (errors[k] == 0) first_error[k] = n;
          errors[k]++;
        end
      end
    end
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0) begin
        $display("scan shift: chain %0d length %0d passed %0d bits", k, LENGTH[k], CYCLES - LENGTH[k] + 1);
      end else begin
        $display("scan shift: chain %0d length %0d BROKEN, %0d of %0d bits wrong from cycle %0d", k, LENGTH[k], errors[k], CYCLES - LENGTH[k] + 1, first_error[k]);
        failed++;
      end
    end
    if (failed == 0) $display("scan shift: ALL CHAINS FLUSHED");
    else $error("scan shift: %0d chains broken", failed);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Flushes a pseudo-random stream through every scan chain of a netlist and fails on a broken chain.")
    parser.add_argument("--netlist", required=True, help="placed or routed gate-level Verilog")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--model", action="append", default=[], help="cell or macro simulation model, repeated")
    parser.add_argument("--define", action="append", default=[], help="macro for the models, such as FUNCTIONAL")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs; {files} is the file list and {top} the testbench")
    parser.add_argument("--work", required=True, help="folder for the testbench, file list and log")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period, ns")
    parser.add_argument("--extra", type=int, default=48, help="cycles shifted beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    try:
        design = verilog.read(arguments.netlist)
        chains = verilog.read_chains(arguments.chains)
    except (OSError, verilog.NetlistError) as error:
        print(f"FAIL {error}")
        print("scan shift: FAIL")
        return 1

    # CHAINS AGAINST THE NETLIST
    failures = []
    scan_outputs = sorted(int(name[11:-1]) for name in design.ports if re.fullmatch(r"scan_out_o\[\d+\]", name))
    if sorted(chains) != list(range(len(chains))) or scan_outputs != list(range(len(chains))):
        failures.append(f"chains {sorted(chains)} against scan outputs {scan_outputs}")
    lengths = []
    listed = set()
    for chain in sorted(chains):
        flops = 0
        for name in chains[chain]:
            instance = design.instances.get(name)
            if instance is None:
                failures.append(f"chain {chain}: {name} is not in the netlist")
                continue
            listed.add(name)
            if not LATCH.search(instance.cell):
                flops += 1
        lengths.append(flops)
    scan_flops = {name for name, instance in design.instances.items() if "SCD" in instance.pins}
    if scan_flops - listed:
        failures.append(f"{len(scan_flops - listed)} scan flops on no chain, such as {sorted(scan_flops - listed)[0]}")
    if failures or not lengths:
        for failure in failures:
            print(f"FAIL {failure}")
        print("scan shift: FAIL")
        return 1

    # SIMULATION
    os.makedirs(arguments.work, exist_ok=True)
    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(design.module, design.ports, lengths, arguments.extra, arguments.period))
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        for define in arguments.define:
            handle.write(f"+define+{define}\n")
        for path in arguments.model + [arguments.netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")
    command = arguments.simulator.format(files=shlex.quote(files), top="scan_shift_tb")
    log = os.path.join(arguments.work, "simulation.log")
    print(f"scan shift: {len(lengths)} chains, {sum(lengths)} flops, longest {max(lengths)}")
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=arguments.timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = f"timed out after {arguments.timeout} s"
    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith("scan shift:")]
    for line in lines:
        print(line)
    passed = [line for line in lines if " passed " in line]
    flushed = any("ALL CHAINS FLUSHED" in line for line in lines)
    if status != 0 or not flushed or len(passed) != len(lengths):
        errors = [line for line in output.splitlines() if re.match(r"\s*(error|fatal)\b", line, re.I)]
        for line in errors[:5]:
            print(f"  {line.strip()}")
        print(f"FAIL simulator status {status}, {len(passed)} of {len(lengths)} chains passed, log in {log}")
        print("scan shift: FAIL")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
