#!/usr/bin/env python3
import argparse
import glob
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the kit's clock gate model is a table primitive, which Verilator does not take, so the bench is
# built with this behavioural one: the enable is latched while the clock is low
CLOCK_GATE_MODEL = """`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    pass


def goals():
    limits = tomllib.loads((ROOT / "signoff" / "resharder.limits.toml").read_text())
    found = {}
    # the workload run's own figures; the sign-off takes the lowest and highest over every run itself
    for goal in limits.get("goal", []):
        if not goal["figure"].startswith("bench_slice_"):
            continue
        name = goal["figure"].removeprefix("bench_")
        found[name] = (goal.get("min"), goal.get("max"))
    if not found:
        raise CheckError("no bench_slice_ [[goal]] in the top's limits")
    return found


def build(work, threads, seconds):
    design = json.loads((ROOT / "designs" / "resharder.json").read_text())
    sources = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(str(ROOT / pattern)))
        if not matched:
            raise CheckError(f"{pattern} of designs/resharder.json matches no file")
        sources.extend(matched)
    sources.extend(sorted(glob.glob(str(ROOT / "rtl" / "macros" / "*.sv"))))
    model = work / "clock_gate_model.sv"
    model.write_text(CLOCK_GATE_MODEL)
    bench = [str(ROOT / path) for path in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
               "--top-module", design["bench"]["top"], "-Mdir", str(work / "obj"), "-o", "bench",
               "-CFLAGS", "-O1", f"-I{ROOT / 'tb'}", str(model), *sources, *bench]
    with open(work / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the bench build ran past {seconds} s")
    if result.returncode != 0:
        raise CheckError(f"the bench build failed with {result.returncode}, log in {work / 'build.log'}")
    return design


def run(work, design, seconds):
    period = design["clocks"][0]["period_ns"]
    command = [str(work / "obj" / "bench"), "+test=workload", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the workload run ran past {seconds} s")
    log = work / "run.test=workload.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"the workload run exited with {result.returncode}, log in {log}")
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--checks-dir")
    parser.add_argument("--log", help="judge this bench output instead of a run of its own")
    parser.add_argument("--work")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()

    build_dir = Path(args.build)
    checks_dir = Path(args.checks_dir or build_dir / "checks")
    work = Path(args.work or checks_dir / "bench")
    report = Path(args.report or checks_dir / "bench.txt")
    report.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        limits = goals()
        if args.log:
            log = Path(args.log)
            if not log.is_file():
                raise CheckError(f"{log} is missing")
        else:
            work.mkdir(parents=True, exist_ok=True)
            design = build(work, args.threads, args.seconds)
            log = run(work, design, args.seconds)
        text = log.read_text(errors="replace")
    except CheckError as error:
        report.write_text(f"FAIL bench: {error}\n")
        print(f"FAIL bench: {error}")
        return 1

    figures = {}
    for match in re.finditer(r"^FIGURE\s+(\S+)\s+(\S+)\s*$", text, re.M):
        try:
            figures[match[1]] = float(match[2])
        except ValueError:
            figures[match[1]] = None
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None
    lines = [f"bench: {log}, {'own run of test=workload' if not args.log else 'given output'}, "
             f"{time.time() - start:.0f} s",
             f"{'figure':<30} {'measured':>9} {'limit':>8}  result"]
    failed = 0
    if not passed:
        lines.append("the run did not end with BENCH PASS")
        failed += 1
    for name, (least, most) in limits.items():
        value = figures.get(name)
        limit = f">= {least:g}" if least is not None else f"<= {most:g}"
        if value is None:
            verdict = "FAIL missing" if name not in figures else "FAIL unreadable"
        elif least is not None and value < least:
            verdict = f"FAIL {value:g} is under {least:g}"
        elif most is not None and value > most:
            verdict = f"FAIL {value:g} is over {most:g}"
        else:
            verdict = "pass"
        failed += verdict != "pass"
        shown = "-" if value is None else f"{value:g}"
        lines.append(f"{name:<30} {shown:>9} {limit:>8}  {verdict}")
    lines.append(f"bench: {'FAIL' if failed else 'pass'}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
