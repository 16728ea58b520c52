#!/usr/bin/env python3
"""Landing step for the own checks: runs each check's make target and passes when every miss is listed.

A check passes when its target exits 0 and signoff/pending lists no row for it. A flat timing miss is open, and
does not fail the step, when the timing report shows it as a setup or hold miss of a mode and corner that
signoff/pending lists as 'check-timing:MODE/CORNER'. A level's SLVT or utilization miss is open in the same way
when signoff/pending lists it as 'check-slvt-utilization:LEVEL'. Everything else fails the step: a check that fails
without a listed row, a timing session that did not run, a report line that cannot be read, and a listed row
whose miss is gone, so that the list stays true.

With --evaluate, no target is run: the given exit codes and report are judged, which serves the bad inputs.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECKS = ["check-scan", "check-reset", "check-timing", "check-skew", "check-slvt-utilization", "check-bench"]
ROW = re.compile(r"^(check-[a-z-]+)(?::(\S+))?\s+\S")
TIMING_LINE = re.compile(r"^(func|shift)\s+(SS|FF)\s+(.*)$")
LEVEL_LINE = re.compile(r"^(resharder_slice|resharder|all levels)\s+\d+\s.*\s(pass|FAIL .*)$")
MISS = re.compile(r"\bFAIL ((?:setup|hold) -?[0-9.]+ ps)(?:, ((?:setup|hold) -?[0-9.]+ ps))?$")


def listed_rows(pending):
    rows = {}
    if not pending.exists():
        return rows
    for line in pending.read_text().splitlines():
        match = ROW.match(line)
        if match:
            rows.setdefault(match.group(1), set()).add(match.group(2) or "")
    return rows


def timing_misses(report):
    """The mode/corner sessions that miss, or None when a line shows a session that did not run."""
    misses = set()
    sessions = 0
    for line in report.read_text().splitlines():
        match = TIMING_LINE.match(line)
        if not match or match.group(3).startswith(("setup", "hold")):
            continue
        mode, corner, rest = match.groups()
        if re.search(r"\s(pass|FAIL .*)$", rest) is None:
            return None
        sessions += 1
        if rest.endswith("pass"):
            continue
        if not MISS.search(rest):
            return None
        misses.add(f"{mode}/{corner}")
    return misses if sessions == 4 else None


def level_misses(report):
    """The levels that miss, or None when the report has no verdict or a level line cannot be read."""
    misses = set()
    levels = 0
    verdict = None
    for line in report.read_text().splitlines():
        if line.startswith("slvt and utilization: ") and line.split(": ", 1)[1] in ("pass", "FAIL"):
            verdict = line.split(": ", 1)[1]
            continue
        if line.startswith(("resharder", "all levels")) and not line.startswith("all levels count"):
            match = LEVEL_LINE.match(line)
            if not match:
                return None
            levels += 1
            if match.group(2) != "pass":
                misses.add(match.group(1))
    if verdict is None or levels != 3 or (verdict == "FAIL") != bool(misses):
        return None
    return misses


def listed_misses(check, misses, listed):
    unlisted = sorted(misses - listed)
    stale = sorted(listed - misses)
    if unlisted:
        return False, "misses not listed in signoff/pending: " + ", ".join(unlisted)
    if stale:
        return False, "listed in signoff/pending but no longer missing: " + ", ".join(stale)
    return True, "open, misses listed in signoff/pending: " + ", ".join(sorted(misses))


def judge(check, code, rows, timing_report, level_report):
    listed = rows.get(check, set())
    if check == "check-slvt-utilization" and code != 0:
        if not level_report.exists():
            return False, "fails with no report"
        misses = level_misses(level_report)
        if misses is None:
            return False, "the report has no verdict or a line cannot be read"
        return listed_misses(check, misses, listed)
    if check == "check-timing" and code != 0:
        if not timing_report.exists():
            return False, "fails with no report"
        misses = timing_misses(timing_report)
        if misses is None:
            return False, "a timing session did not run or its line cannot be read"
        return listed_misses(check, misses, listed)
    if code != 0:
        return False, f"exit {code}" + (", and only flat timing and level misses may be listed" if listed else "")
    if listed:
        return False, "passes, but signoff/pending still lists it"
    return True, "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--timing-report", default="build/checks/timing.txt")
    parser.add_argument("--level-report", default="build/checks/slvt_utilization.txt")
    parser.add_argument("--logs", default="build/checks/landing")
    parser.add_argument("--evaluate", nargs="*", metavar="CHECK=CODE",
                        help="judge these exit codes instead of running the targets")
    parser.add_argument("make_args", nargs="*")
    args = parser.parse_args()

    rows = listed_rows(Path(args.pending))
    codes = {}
    if args.evaluate is not None:
        for item in args.evaluate:
            check, _, code = item.partition("=")
            codes[check] = int(code)
    else:
        logs = Path(args.logs)
        logs.mkdir(parents=True, exist_ok=True)
        for check in CHECKS:
            with open(logs / f"{check}.log", "w") as log:
                codes[check] = subprocess.call(["make", *args.make_args, check], stdout=log, stderr=subprocess.STDOUT)

    failed = 0
    for check, code in codes.items():
        ok, text = judge(check, code, rows, Path(args.timing_report), Path(args.level_report))
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {check}: {text}")
    unknown = sorted(set(rows) - set(CHECKS))
    for check in unknown:
        failed += 1
        print(f"FAIL  {check}: listed in signoff/pending, but there is no such check")
    print(f"own checks: {len(codes) + len(unknown) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
