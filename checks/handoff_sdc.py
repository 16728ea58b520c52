# a hand-off SDC against the sign-off: it stands alone, the timer holds exactly what the level's own
# constraints give it, and with the sign-off's reference pins of each corner the worst slack of each
# kind of check matches the sign-off's report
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

    # worst slack of each kind against the sign-off: with the sign-off's reference pins of the corner the
    # file must time exactly as the sign-off did, and with its own, which are one set for all corners, a
    # port's paths move by what the two pins' clock arrivals differ, as noted
    report = json.load(open(args.signoff))
    for corner in args.corners:
        items = signoff_items(report, args.mode, corner)
        if not items:
            say("FAIL", f"slack {args.mode} {corner}: the sign-off report has no slack item for this mode and corner")
            continue
        sessions = {}
        for kind, folder in (("signoff", f"{corner}_signoff"), ("own", corner)):
            slack_file = os.path.join(args.sessions, folder, "slack.txt")
            if not os.path.isfile(slack_file):
                say("FAIL", f"slack {args.mode} {corner}: {slack_file} is missing")
                continue
            sessions[kind] = read_session(slack_file)
        if len(sessions) < 2:
            continue

        worst, _ = sessions["signoff"]
        for group in sorted(set(items) | set(worst)):
            if group not in items:
                say("FAIL", f"slack {group}/{args.mode}/{corner}: {worst[group][0]:.3f} ps here, not timed at sign-off")
                continue
            value, rounding, text = items[group]
            if group not in worst:
                say("FAIL", f"slack {group}/{args.mode}/{corner}: not timed here, {value:.3f} ps at sign-off")
                continue
            slack, where = worst[group]
            # the report's digit, and 1 fs for a figure that lies on the rounding boundary
            allowed = rounding + 0.001
            status = "pass" if abs(slack - value) <= allowed else "FAIL"
            say(status, f"slack {group}/{args.mode}/{corner}: {slack:.4f} ps here ({where}), {value:.4f} ps at "
                f"sign-off, {slack - value:+.4f} ps, allowed {allowed:.4f}")

        own, arrivals = sessions["own"]
        for clock, (early, late, pin) in sorted(arrivals.get("reference", {}).items()):
            other = arrivals.get("signoff_reference", {}).get(clock)
            if other is None:
                say("FAIL", f"slack {args.mode} {corner}: no sign-off reference pin for {clock}")
                continue
            apart = max(abs(early - other[0]), abs(late - other[1]))
            say("note", f"{corner} {clock}: reference pin {pin} here, {other[2]} at sign-off, arrivals "
                f"{apart:.3f} ps apart")
        for group in sorted(items):
            if group not in own:
                say("FAIL", f"slack {group}/{args.mode}/{corner}: not timed with this file's own reference pins")
                continue
            value = items[group][0]
            say("note", f"{group}/{args.mode}/{corner} with this file's reference pins: {own[group][0]:.3f} ps "
                f"({own[group][1]}), {own[group][0] - value:+.3f} ps from the sign-off")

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
