#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import CheckError, macro_models, netlists, ports, declare, instance, simulate

RESET_RING_CYCLES = 3
RUN_RING_CYCLES = 40


def control_outputs(port_list):
    return [name for name, direction, _ in port_list
            if direction == "output" and re.search(r"(valid|ready)$", name)]


def testbench(module, port_list, controls):
    names = {name for name, _, _ in port_list}
    for needed in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en"):
        if needed not in names:
            raise CheckError(f"{module} has no port {needed}")
    idle = "\n".join(f"    {name} = '0;" for name, direction, _ in port_list
                     if direction == "input" and name not in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n"))
    watch = "\n".join(
        f"    if ($isunknown({name})) begin\n"
        f"      $display(\"UNKNOWN {name} %b at %0t ps, %s\", {name}, $realtime, clock);\n"
        f"      unknown++;\n"
        f"    end else if (in_reset && {name} !== 1'b0) begin\n"
        f"      $display(\"ASSERTED {name} %b at %0t ps in reset, %s\", {name}, $realtime, clock);\n"
        f"      asserted++;\n"
        f"    end"
        for name in controls)
    return f"""`timescale 1ns/1ps
module reset_state_tb;
{declare(port_list)}

{instance(module, port_list)}

  int unknown = 0;
  int asserted = 0;
  int samples = 0;
  bit watching = 0;
  bit in_reset = 0;

  initial begin
    $timeformat(-12, 0, "", 0);
    core_clk = 0;
    ring_clk = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
{idle}
  end

  initial forever #0.476 core_clk = ~core_clk;
  initial forever #5 ring_clk = ~ring_clk;

  task automatic sample(string clock);
    samples++;
{watch}
  endtask

  always @(negedge core_clk) if (watching) sample("core_clk");
  always @(negedge ring_clk) if (watching) sample("ring_clk");

  // the outputs are watched from the second ring edge in reset, by which both synchronizers have asserted
  initial begin
    repeat (2) @(posedge ring_clk);
    in_reset = 1;
    watching = 1;
    repeat ({RESET_RING_CYCLES - 2}) @(posedge ring_clk);
    @(negedge ring_clk);
    #1.3;
    core_rst_n = 1;
    ring_rst_n = 1;
    in_reset = 0;
    $display("RESET RELEASED at %0t ps", $realtime);
    repeat ({RUN_RING_CYCLES}) @(posedge ring_clk);
    #1;
    $display("RESET DONE samples %0d unknown %0d asserted %0d", samples, unknown, asserted);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--checks-dir")
    parser.add_argument("--netlist")
    parser.add_argument("--folder", help="the level's build folder, by default BUILD/LEVEL")
    parser.add_argument("--slice-folder", help="the slice's build folder for the top, by default BUILD/resharder_slice")
    parser.add_argument("--work")
    parser.add_argument("--report")
    parser.add_argument("--seconds", type=int, default=3600)
    args = parser.parse_args()

    build = Path(args.build)
    checks_dir = Path(args.checks_dir or build / "checks")
    work = Path(args.work or checks_dir / "reset" / args.level)
    report = Path(args.report or checks_dir / f"reset.{args.level}.txt")
    report.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        sources = netlists(build, args.level, args.netlist,
                           {args.level: args.folder, "resharder_slice": args.slice_folder or (
                               args.folder if args.level == "resharder_slice" else None)})
        port_list = ports(sources[0], args.level)
        controls = control_outputs(port_list)
        if not controls:
            raise CheckError(f"no valid or ready outputs found on {args.level}")
        work.mkdir(parents=True, exist_ok=True)
        bench = work / "reset_state_tb.sv"
        bench.write_text(testbench(args.level, port_list, controls))
        models = checks_dir / "models" / "cells.v"
        if not models.is_file():
            raise CheckError(f"{models} is missing")
        log = simulate("reset_state_tb", [models, *macro_models(), *sources, bench], work, work / "sim.log",
                       args.seconds)
        done = re.search(r"RESET DONE samples (\d+) unknown (\d+) asserted (\d+)", log)
        if not done:
            raise CheckError(f"the testbench did not reach its end, log in {work / 'sim.log'}")
    except CheckError as error:
        report.write_text(f"FAIL reset {args.level}: {error}\n")
        print(f"FAIL reset {args.level}: {error}")
        return 1

    samples, unknown, asserted = (int(value) for value in done.groups())
    first_unknown = {}
    for match in re.finditer(r"^UNKNOWN (\S+) (\S+) at (\d+) ps", log, re.M):
        first_unknown.setdefault(match[1], (match[2], int(match[3])))
    first_asserted = {}
    for match in re.finditer(r"^ASSERTED (\S+) (\S+) at (\d+) ps", log, re.M):
        first_asserted.setdefault(match[1], (match[2], int(match[3])))
    released = re.search(r"RESET RELEASED at (\d+) ps", log)
    lines = [
        f"reset {args.level}: {', '.join(str(path) for path in sources)}",
        f"both resets low for {RESET_RING_CYCLES} ring_clk cycles, released at {released[1] if released else '?'} ps, "
        f"then {RUN_RING_CYCLES} ring_clk cycles idle, scan_en 0, {time.time() - start:.0f} s",
        f"{len(controls)} control outputs watched at every falling edge of both clocks, {samples} samples",
        f"{'output':<24} result",
    ]
    for name in controls:
        if name in first_unknown:
            value, when = first_unknown[name]
            phase = "after release" if released and when > int(released[1]) else "in reset"
            verdict = f"FAIL unknown ({value}) {phase}, first at {when} ps"
        elif name in first_asserted:
            value, when = first_asserted[name]
            verdict = f"FAIL {value} in reset at {when} ps"
        else:
            verdict = "pass, 0 in reset and known after"
        lines.append(f"{name:<24} {verdict}")
    failed = len(set(first_unknown) | set(first_asserted))
    lines.append(f"reset {args.level}: {'FAIL' if failed else 'pass'}, {len(controls) - failed} of {len(controls)} "
                 f"control outputs known after reset")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
