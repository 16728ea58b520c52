# a hand-off SDC against the sign-off: it stands alone, the timer holds exactly what the level's own
# constraints give it, and the worst slack of each kind of check matches the sign-off's report at
# every corner
import argparse
import json
import os
import re
import sys

PATH_GROUPS = {"setup", "hold", "recovery", "removal", "output_setup", "output_hold"}
NOT_ALONE = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "asks the sign-off helper"),
    (re.compile(r"(^|[\s{\"])/\w"), "names an installed path"),
    (re.compile(r"info script|::env\b"), "depends on where it is read"),
]


def signoff_items(report, mode, corner):
    items = {}
    for item in report["checks"]["slack"]["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[1] != mode or parts[2] != corner or parts[0] not in PATH_GROUPS:
            continue
        value = item["text"].split()[0]
        if not re.fullmatch(r"-?\d+(\.\d+)?(e-?\d+)?", value) or item["text"].split()[1] != "ns":
            raise ValueError(f"unread sign-off item {item['name']}: {item['text']}")
        items[parts[0]] = (float(value) * 1000.0, rounding_ps(value), item["text"])
    return items


# half a unit of the last digit that the report prints
def rounding_ps(text):
    mantissa, _, exponent = text.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return 0.5 * 10 ** (-decimals + (int(exponent) if exponent else 0)) * 1000.0


def read_session(path):
    worst, arrivals = {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and words[0] == "worst" and len(words) >= 3:
            worst[words[1]] = (float(words[2]), " ".join(words[3:]))
        elif words and words[0] in ("reference", "signoff_reference") and len(words) == 5:
            arrivals.setdefault(words[0], {})[words[1]] = (float(words[2]), float(words[3]), words[4])
        else:
            raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    return worst, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--constraints", required=True, help="write_sdc of the level's own constraints")
    parser.add_argument("--signoff", required=True, help="report.json of the level's sign-off")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = 0

    def say(status, text):
        nonlocal failed
        failed += status == "FAIL"
        lines.append(f"{status:5} {text}")

    # stands alone
    for number, line in enumerate(open(args.sdc), 1):
        code = line.split("#", 1)[0]
        for pattern, reason in NOT_ALONE:
            if pattern.search(code):
                say("FAIL", f"alone: line {number} {reason}: {line.strip()}")
    if not failed:
        say("pass", f"alone: {args.sdc} sources nothing and names no installed path")

    # the same constraints in the timer
    effective = os.path.join(args.sessions, "all", "effective.sdc")
    for path in (effective, args.constraints):
        if not os.path.isfile(path):
            say("FAIL", f"constraints: {path} is missing")
    if os.path.isfile(effective) and os.path.isfile(args.constraints):
        ours, theirs = open(effective).read().splitlines(), open(args.constraints).read().splitlines()
        if ours == theirs:
            say("pass", f"constraints: the timer holds the same {len(ours)} lines from either file")
        else:
            differing = [index for index in range(max(len(ours), len(theirs)))
                         if index >= len(ours) or index >= len(theirs) or ours[index] != theirs[index]]
            first = differing[0]
            say("FAIL", f"constraints: {len(differing)} lines differ from the level's own, first at line {first + 1}: "
                f"'{ours[first] if first < len(ours) else ''}' against '{theirs[first] if first < len(theirs) else ''}'")

    # worst slack of each kind against the sign-off
    report = json.load(open(args.signoff))
    for corner in args.corners:
        slack_file = os.path.join(args.sessions, corner, "slack.txt")
        if not os.path.isfile(slack_file):
            say("FAIL", f"slack {args.mode} {corner}: {slack_file} is missing")
            continue
        worst, arrivals = read_session(slack_file)
        items = signoff_items(report, args.mode, corner)
        if not items:
            say("FAIL", f"slack {args.mode} {corner}: the sign-off report has no slack item for this mode and corner")
            continue

        # the sign-off picks each clock's reference pin at each corner on its own, and this file names one pin
        # for all corners, so a port's paths may move by the difference of the two pins' arrivals
        shift = 0.0
        for clock, (early, late, pin) in arrivals.get("reference", {}).items():
            if clock not in arrivals.get("signoff_reference", {}):
                say("FAIL", f"slack {args.mode} {corner}: no sign-off reference pin for {clock}")
                continue
            other_early, other_late, other_pin = arrivals["signoff_reference"][clock]
            apart = max(abs(early - other_early), abs(late - other_late))
            shift = max(shift, apart)
            lines.append(f"      {corner} {clock}: {pin} here, {other_pin} at sign-off, {apart:.3f} ps apart")
        if not arrivals.get("reference"):
            say("FAIL", f"slack {args.mode} {corner}: the session gives no reference pin")

        for group in sorted(set(items) | set(worst)):
            if group not in items:
                say("FAIL", f"slack {group}/{args.mode}/{corner}: {worst[group][0]:.3f} ps here, not timed at sign-off")
                continue
            value, rounding, text = items[group]
            if group not in worst:
                say("FAIL", f"slack {group}/{args.mode}/{corner}: not timed here, {value:.3f} ps at sign-off")
                continue
            slack, where = worst[group]
            # a path between registers alone counts from no reference pin
            ends = where.split() + text.split(", ", 1)[-1].split(" to ")
            allowed = rounding + (shift if any("/" not in end for end in ends) else 0.0)
            status = "pass" if abs(slack - value) <= allowed else "FAIL"
            say(status, f"slack {group}/{args.mode}/{corner}: {slack:.3f} ps here ({where}), {value:.3f} ps at "
                f"sign-off, {slack - value:+.3f} ps, allowed {allowed:.3f}")

    lines.append(f"{'FAIL' if failed else 'PASS'} handoff sdc {args.sdc}: {failed} failed")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL handoff sdc: {error}")
        sys.exit(1)
