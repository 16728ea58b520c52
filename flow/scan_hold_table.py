#!/usr/bin/env python3
import argparse
import collections
import json
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import slvt_utilization  # noqa: E402

BANDS = [(None, 0), (0, 5), (5, 10), (10, 15), (15, 20), (20, 25), (25, None)]
FLOP_OUTPUTS = ("/QN:SDFH",)


def plain(name):
    return name.replace("\\", "")


def read_cells(path):
    cells = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            raise SystemExit(f"{path}: unreadable line: {line}")
        sinks = fields[3].split(",") if len(fields) > 3 else []
        cells.append((fields[1], fields[2], [plain(sink.split(":")[0]) for sink in sinks]))
    return cells


def endpoint_kind(pins):
    kinds = {"SI" if pin.endswith("/SI") else "D" if pin.endswith("/D") else "other" for pin in pins}
    return kinds.pop() if len(kinds) == 1 else "mixed"


def cell_classes(cells, area):
    table = collections.defaultdict(lambda: [0, 0.0])
    for master, source, sinks in cells:
        kind = endpoint_kind(sinks)
        if kind == "SI":
            kind += " from a flop" if any(tag in source for tag in FLOP_OUTPUTS) else " from a port"
        table[kind][0] += 1
        table[kind][1] += area[master]
    return table


def cells_by_pin(cells, area):
    count = collections.Counter()
    cell_area = collections.Counter()
    for master, _, sinks in cells:
        for pin in sinks:
            if pin.endswith("/SI"):
                count[pin] += 1
                cell_area[pin] += area[master]
    return count, cell_area


def read_links(folder, after, routed, area):
    leaves = {}
    for line in (folder / "cts_before.leaves").read_text().splitlines():
        name, leaf = line.split()
        leaves[plain(name)] = leaf
    after_count, _ = cells_by_pin(after, area)
    routed_count, routed_area = cells_by_pin(routed, area)
    links = []
    for check in json.loads((folder / "cts_before.json").read_text())["checks"]:
        start, end = check["startpoint"], check["endpoint"]
        if not start.endswith("/QN"):
            continue
        launch = check["source_clock_path"][-1]["arrival"] * 1e12
        capture = check["target_clock_path"][-1]["arrival"] * 1e12
        output = check["source_path"][0]["arrival"] * 1e12
        scan_input = check["source_path"][-1]["arrival"] * 1e12
        crpr = check["crpr"] * 1e12
        hold = -check["margin"] * 1e12
        required = check["required_time"] * 1e12
        links.append({
            "launch": launch, "capture": capture, "crpr": crpr, "clock_to_q": output - launch,
            "wire": scan_input - output, "hold": hold, "uncertainty": required - capture - crpr - hold,
            "slack": check["slack"] * 1e12, "skew": capture - launch + crpr,
            "same_leaf": leaves[start.rsplit("/", 1)[0]] == leaves[end.rsplit("/", 1)[0]],
            "cts_cells": after_count[end], "routed_cells": routed_count[end], "routed_area": routed_area[end]})
    return links


def band_row(label, links, margin):
    mean = lambda key: statistics.mean(link[key] for link in links)
    return (f"{label:>12} {len(links):>6} {sum(link['same_leaf'] for link in links):>6} {mean('launch'):>7.1f} "
            f"{mean('capture'):>7.1f} {mean('crpr'):>6.1f} {mean('clock_to_q'):>6.1f} {mean('wire'):>5.1f} "
            f"{mean('hold'):>5.1f} {mean('uncertainty'):>5.1f} {mean('slack'):>6.1f} "
            f"{sum(link['slack'] < margin for link in links):>6} {sum(link['cts_cells'] for link in links):>6} "
            f"{sum(link['routed_cells'] for link in links):>6} {sum(link['routed_area'] for link in links):>7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--margin", type=float, default=10.0)
    args = parser.parse_args()
    masters = slvt_utilization.read_masters(slvt_utilization.kit_lefs())
    area = {name: size for name, (_, size) in masters.items()}
    after = read_cells(args.folder / "cts_after.cells")
    routed = read_cells(args.folder / "routed.cells")

    lines = []
    for label, cells in (("clock tree stage", after), ("routed", routed)):
        table = cell_classes(cells, area)
        lines.append(f"hold cells, {label}: {len(cells)}, {sum(row[1] for row in table.values()):.1f} um2")
        for kind, (count, cell_area) in sorted(table.items(), key=lambda item: -item[1][0]):
            lines.append(f"  {kind:<14} {count:>6} {cell_area:>8.1f} um2")

    links = read_links(args.folder, after, routed, area)
    if not links:
        raise SystemExit("no scan links found")
    lines.append(f"scan links at the fast corner before the hold repair, {len(links)} in all; skew is the capture "
                 "clock's arrival less the launch clock's, after the CRPR credit")
    lines.append(f"{'skew (ps)':>12} {'links':>6} {'leaf':>6} {'launch':>7} {'capture':>7} {'crpr':>6} {'clk-q':>6} "
                 f"{'wire':>5} {'hold':>5} {'unc':>5} {'slack':>6} {'<' + format(args.margin, 'g'):>6} {'cts':>6} "
                 f"{'routed':>6} {'um2':>7}")
    for low, high in BANDS:
        members = [link for link in links if (low is None or link["skew"] >= low) and (high is None or link["skew"] < high)]
        if members:
            label = f"below {high}" if low is None else f"{low} and more" if high is None else f"{low} to {high}"
            lines.append(band_row(label, members, args.margin))
    for label, same in (("same leaf", True), ("other leaf", False)):
        members = [link for link in links if link["same_leaf"] == same]
        if members:
            lines.append(band_row(label, members, args.margin))
    lines.append(band_row("all", links, args.margin))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
