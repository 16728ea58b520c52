#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
GROUPS = ("top", "u_slice0", "u_slice1", "u_slice2", "u_slice3")
CLOCKS = ("core_clk", "ring_clk")
SHARE_OF_PERIOD = 0.05
LEAST_PS = 30.0


def read_session(folder):
    periods = {}
    for line in (folder / "slack.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == "clock":
            periods[words[1]] = float(words[3])
    pins = []
    unclocked = 0
    path = folder / "clock_pins.txt"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "unclocked" and len(words) == 3:
            unclocked += 1
            continue
        if words[0] != "pin" or len(words) != 6:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        _, clock, early, late, ports, name = words
        try:
            middle = (float(early) + float(late)) / 2
        except ValueError:
            raise ValueError(f"{path}:{number}: no arrival at {name} ('{early}', '{late}')")
        if abs(middle) > 1e6:
            raise ValueError(f"{path}:{number}: arrival {middle} at {name} is out of range")
        pins.append((clock, middle, [] if ports == "-" else ports.split(","), name))
    return periods, pins, unclocked


def level_of(name):
    match = re.match(r"(u_slice\d+)/", name)
    return match[1] if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", default="build/checks/timing")
    parser.add_argument("--report", default="build/checks/skew.txt")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    sessions = Path(args.sessions)
    lines = []
    if args.source:
        lines.append(f"skew: {args.source}")
    lines.append(f"limit: the larger of {SHARE_OF_PERIOD:.0%} of the period and {LEAST_PS:.0f} ps from the mean "
                 f"arrival of the group, arrival taken midway between early and late")
    insertion = ["", "insertion delay from the clock port to the register clock pins (ps)",
                 f"{'mode':<6} {'corner':<6} {'clock':<9} {'level':<9} {'registers':>9} {'min':>8} {'mean':>8} "
                 f"{'max':>8}"]
    failed = 0
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            folder = sessions / f"{mode}_{corner}"
            try:
                periods, pins, unclocked = read_session(folder)
            except (OSError, ValueError) as error:
                lines.append(f"{mode} {corner}: FAIL {error}")
                failed += 1
                continue
            lines.append("")
            lines.append(f"{mode} {corner}: port registers, {unclocked} register clock pins without a clock")
            lines.append(f"{'group':<9} {'clock':<9} {'registers':>9} {'mean':>8} {'early':>8} {'late':>8} "
                         f"{'spread':>7} {'limit':>6}  result")
            for group in GROUPS:
                for clock in CLOCKS:
                    chosen = [(middle, name) for pin_clock, middle, ports, name in pins
                              if pin_clock == clock and group in ports]
                    if clock not in periods:
                        lines.append(f"{group:<9} {clock:<9} FAIL clock not defined in the session")
                        failed += 1
                        continue
                    limit = max(SHARE_OF_PERIOD * periods[clock], LEAST_PS)
                    if not chosen:
                        lines.append(f"{group:<9} {clock:<9} {0:>9}  FAIL no port registers found")
                        failed += 1
                        continue
                    mean = sum(middle for middle, _ in chosen) / len(chosen)
                    low = min(chosen)
                    high = max(chosen)
                    spread = max(mean - low[0], high[0] - mean)
                    ok = spread <= limit
                    failed += not ok
                    farthest = low if mean - low[0] > high[0] - mean else high
                    verdict = "pass" if ok else f"FAIL at {farthest[1]}"
                    lines.append(f"{group:<9} {clock:<9} {len(chosen):>9} {mean:>8.1f} {low[0] - mean:>8.1f} "
                                 f"{high[0] - mean:>8.1f} {spread:>7.1f} {limit:>6.1f}  {verdict}")
            for clock in CLOCKS:
                for level in GROUPS:
                    values = [middle for pin_clock, middle, _, name in pins
                              if pin_clock == clock and level_of(name) == level]
                    if not values:
                        insertion.append(f"{mode:<6} {corner:<6} {clock:<9} {level:<9} {0:>9}")
                        continue
                    insertion.append(f"{mode:<6} {corner:<6} {clock:<9} {level:<9} {len(values):>9} "
                                     f"{min(values):>8.1f} {sum(values) / len(values):>8.1f} {max(values):>8.1f}")
    lines.extend(insertion)
    lines.append(f"skew: {'FAIL' if failed else 'pass'}, {failed} groups over the limit or not measured")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
