#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import CheckError, macro_models, netlists, ports, declare, instance, simulate

CLOCKS = ("core_clk", "ring_clk")
MARGIN = 128
MATCH_LEAST = 32


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s*", line)
        if not match:
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
        index, clock, length = int(match[1]), match[2], int(match[3])
        if clock not in CLOCKS:
            raise CheckError(f"{path}:{number}: unknown clock {clock}")
        if index in chains:
            raise CheckError(f"{path}:{number}: chain {index} given twice")
        chains[index] = (clock, length)
    if sorted(chains) != list(range(5)):
        raise CheckError(f"{path}: chains {sorted(chains)} given, 0 to 4 expected")
    return chains


def testbench(module, port_list, chains, cycles):
    names = {name for name, _, _ in port_list}
    for needed in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            raise CheckError(f"{module} has no port {needed}")
    idle = "\n".join(f"    {name} = '0;" for name, direction, _ in port_list
                     if direction == "input" and name not in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n",
                                                              "scan_en", "scan_in"))
    shifters = []
    for clock in CLOCKS:
        members = [index for index, (chain_clock, _) in sorted(chains.items()) if chain_clock == clock]
        if not members:
            shifters.append(f"  initial {clock}_done = 1;")
            continue
        steps = "\n".join(
            f"    seen[{index}] = scan_out[{index}];\n"
            f"    pattern[{index}] = step(pattern[{index}]);\n"
            f"    scan_in[{index}] = pattern[{index}][0];\n"
            f"    $display(\"S {index} %0d %b %b\", {clock}_cycle, scan_in[{index}], seen[{index}]);"
            for index in members)
        shifters.append(
            f"  always @(negedge {clock}) begin\n"
            f"    if ({clock}_cycle < CYCLES) begin\n{steps}\n"
            f"      {clock}_cycle++;\n"
            f"    end else begin\n"
            f"      {clock}_done = 1;\n"
            f"    end\n"
            f"  end")
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
{declare(port_list)}

{instance(module, port_list)}

  localparam int CYCLES = {cycles};
  logic [31:0] pattern [5];
  logic seen [5];
  int core_clk_cycle = 0;
  int ring_clk_cycle = 0;
  bit core_clk_done = 0;
  bit ring_clk_done = 0;

  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    core_clk = 0;
    ring_clk = 0;
    core_rst_n = 1;
    ring_rst_n = 1;
    scan_en = 1;
    scan_in = '0;
{idle}
    for (int c = 0; c < 5; c++)
      pattern[c] = 32'h9e3779b9 * (c + 1);
  end

  // the two clocks are offset by a quarter period, so a chain that crossed them would not line up
  initial forever #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

{chr(10).join(shifters)}

  always @(posedge core_clk) begin
    if (core_clk_done && ring_clk_done) begin
      $display("SCAN DONE");
      $finish;
    end
  end
endmodule
"""


def analyse(log, chains, cycles):
    samples = {index: [None] * cycles for index in chains}
    for line in log.splitlines():
        match = re.match(r"S (\d) (\d+) (\S) (\S)\s*$", line)
        if match:
            index, cycle = int(match[1]), int(match[2])
            samples[index][cycle] = (match[3], match[4])
    if "SCAN DONE" not in log:
        raise CheckError("the testbench did not reach its end")
    results = {}
    for index, series in samples.items():
        if None in series:
            raise CheckError(f"chain {index}: {series.count(None)} of {cycles} cycles missing from the log")
        inputs = [value for value, _ in series]
        outputs = [value for _, value in series]
        found = []
        for delay in range(1, cycles - MATCH_LEAST + 1):
            first = outputs[delay]
            if first not in "01":
                continue
            inverted = first != inputs[0]
            if all(outputs[k] in "01" and (outputs[k] != inputs[k - delay]) == inverted
                   for k in range(delay, cycles)):
                found.append((delay, inverted))
        tail = outputs[-MATCH_LEAST:]
        unknown = sum(1 for value in tail if value not in "01")
        results[index] = (found, unknown)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--checks-dir")
    parser.add_argument("--netlist")
    parser.add_argument("--folder", help="the level's build folder, by default BUILD/LEVEL")
    parser.add_argument("--slice-folder", help="the slice's build folder for the top, by default BUILD/resharder_slice")
    parser.add_argument("--chains")
    parser.add_argument("--work")
    parser.add_argument("--report")
    parser.add_argument("--seconds", type=int, default=5400)
    args = parser.parse_args()

    build = Path(args.build)
    checks_dir = Path(args.checks_dir or build / "checks")
    work = Path(args.work or checks_dir / "scan" / args.level)
    report = Path(args.report or checks_dir / f"scan.{args.level}.txt")
    lines = []
    failed = 0
    start = time.time()
    try:
        chain_file = Path(args.chains or Path(args.folder or build / args.level) / "scan_chains.txt")
        chains = read_chains(chain_file)
        sources = netlists(build, args.level, args.netlist,
                           {args.level: args.folder, "resharder_slice": args.slice_folder or (
                               args.folder if args.level == "resharder_slice" else None)})
        port_list = ports(sources[0], args.level)
        cycles = max(length for _, length in chains.values()) + MARGIN
        work.mkdir(parents=True, exist_ok=True)
        bench = work / "scan_shift_tb.sv"
        bench.write_text(testbench(args.level, port_list, chains, cycles))
        models = checks_dir / "models" / "cells.v"
        if not models.is_file():
            raise CheckError(f"{models} is missing")
        log = simulate("scan_shift_tb", [models, *macro_models(), *sources, bench], work, work / "sim.log",
                       args.seconds)
        results = analyse(log, chains, cycles)
    except CheckError as error:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(f"FAIL scan {args.level}: {error}\n")
        print(f"FAIL scan {args.level}: {error}")
        return 1

    lines.append(f"scan {args.level}: {', '.join(str(path) for path in sources)}")
    lines.append(f"chains from {chain_file}, {cycles} shift cycles, {time.time() - start:.0f} s")
    lines.append(f"{'chain':>5} {'clock':>9} {'expected':>9} {'found':>9} {'inverted':>9}  result")
    for index, (clock, length) in sorted(chains.items()):
        found, unknown = results[index]
        inverted_expected = length % 2 == 1
        if len(found) == 1:
            delay, inverted = found[0]
            shown = str(delay)
            polarity = "yes" if inverted else "no"
            ok = delay == length and inverted == inverted_expected
            if ok:
                verdict = "pass"
            elif delay != length:
                verdict = f"FAIL length {delay}, {length} expected"
            else:
                verdict = f"FAIL {'inverted' if inverted else 'not inverted'} at length {delay}"
        elif not found:
            shown, polarity, ok = "none", "-", False
            verdict = f"FAIL scan_out[{index}] never repeats scan_in[{index}]"
            if unknown:
                verdict += f" ({unknown} of the last {MATCH_LEAST} outputs unknown)"
        else:
            shown, polarity, ok = "several", "-", False
            verdict = f"FAIL scan_out[{index}] matches at {len(found)} delays: {[delay for delay, _ in found][:5]}"
        failed += not ok
        lines.append(f"{index:>5} {clock:>9} {length:>9} {shown:>9} {polarity:>9}  {verdict}")
    lines.append(f"scan {args.level}: {'FAIL' if failed else 'pass'}, {5 - failed} of 5 chains shift as listed")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
