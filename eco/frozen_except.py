#!/usr/bin/env python3
"""Prints the [frozen] except list of an ECO revision: the removed and moved base cells of its layout and the
new registers of its patch, as a TOML array."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="reports/eco_changes.txt of the ECO layout")
    parser.add_argument("--patch", required=True, help="patch/patch.txt of the ECO revision")
    arguments = parser.parse_args()

    groups = {"removed": [], "moved": []}
    for number, line in enumerate(open(arguments.changes), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in groups:
            sys.exit(f"{arguments.changes}:{number}: unparsed line: {line.rstrip()}")
        groups[words[0]].append(words[1])

    registers = []
    for line in open(arguments.patch):
        words = line.rstrip("\n").split("\t")
        if words[0] == "flop":
            registers.append(words[1])
    if not any(groups.values()) and not registers:
        sys.exit("no change and no new register: nothing to except")

    print(f"# {len(groups['removed'])} removed, {len(groups['moved'])} moved, {len(registers)} new registers")
    print("except = [")
    for name in sorted(groups["removed"]) + sorted(groups["moved"]) + sorted(registers):
        # the layout's names escape brackets, the patch's do not
        print(f'  "{name.replace(chr(92), "")}",')
    print("]")


if __name__ == "__main__":
    main()
