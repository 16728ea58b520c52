#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def read_session(folder):
    path = folder / "slack.txt"
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    figures = {"paths": {"setup": [], "hold": []}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "clock" and len(words) == 4:
            continue
        if words[0] == "worst" and len(words) == 3:
            figures[f"worst {words[1]}"] = None if words[2] == "none" else float(words[2])
        elif words[0] == "failing" and len(words) == 5:
            figures[f"failing {words[1]}"] = (int(words[2]), float(words[4]))
        elif words[0] == "path" and len(words) == 5:
            figures["paths"][words[1]].append((float(words[2]), words[3], words[4]))
        else:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
    for key in ("worst setup", "worst hold", "failing setup", "failing hold"):
        if key not in figures:
            raise ValueError(f"{path}: no '{key}' line")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", default="build/checks/timing")
    parser.add_argument("--report", default="build/checks/timing.txt")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    sessions = Path(args.sessions)
    lines = []
    if args.source:
        lines.append(f"timing: {args.source}")
    lines.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'ends':>6} "
                 f"{'hold WNS':>10} {'TNS':>10} {'ends':>6}  result")
    failed = 0
    worst_paths = []
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            try:
                figures = read_session(sessions / f"{mode}_{corner}")
            except ValueError as error:
                lines.append(f"{mode:<6} {corner:<6} FAIL {error}")
                failed += 1
                continue
            row = []
            missed = []
            for side in ("setup", "hold"):
                worst = figures[f"worst {side}"]
                ends, total = figures[f"failing {side}"]
                if worst is None:
                    row.append(f"{'none':>10} {'':>10} {'':>6}")
                    missed.append(f"no {side} path found")
                    continue
                row.append(f"{worst:>10.1f} {total:>10.1f} {ends:>6}")
                if worst < 0:
                    missed.append(f"{side} {worst:.1f} ps")
                for slack, start, end in figures["paths"][side][:5]:
                    worst_paths.append(f"{mode:<6} {corner:<6} {side:<5} {slack:>9.1f}  {start} -> {end}")
            verdict = "FAIL " + ", ".join(missed) if missed else "pass"
            failed += bool(missed)
            lines.append(f"{mode:<6} {corner:<6} {row[0]} {row[1]}  {verdict}")
    lines.append("")
    lines.append("worst paths (ps)")
    lines.extend(worst_paths)
    lines.append(f"timing: {'FAIL' if failed else 'pass'}, {failed} mode and corner sessions miss or did not run")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
