#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLVT_LIMIT = 0.35
LEVELS = {"resharder_slice": "slice", "resharder": "top"}
SITES = {}


class CheckError(Exception):
    pass


def kit_lefs():
    script = f"source {ROOT / 'flow' / 'kit.tcl'}; puts [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        raise CheckError(f"the kit's LEF list could not be read from flow/kit.tcl: {result.stderr.strip()}")
    return [Path(path) for path in result.stdout.split()]


def read_masters(lefs):
    masters = {}
    for lef in lefs:
        if not lef.is_file():
            raise CheckError(f"{lef} is missing")
        text = lef.read_text(errors="replace")
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match[2], re.M)
            if size:
                SITES[match[1]] = (float(size[1]), float(size[2]))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match[2]
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise CheckError(f"{lef}: macro {match[1]} has no CLASS or SIZE")
            masters[match[1]] = (" ".join(kind[1].split()), float(size[1]) * float(size[2]))
    return masters


def utilization_limit(level):
    settings = ROOT / "flow" / LEVELS[level] / "settings.tcl"
    match = re.search(r"^\s*set\s+utilization_limit\s+([\d.]+)", settings.read_text(), re.M)
    if not match:
        raise CheckError(f"{settings} sets no utilization_limit")
    return float(match[1])


def read_def(path, masters):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units[1])
    low_x = low_y = float("inf")
    high_x = high_y = float("-inf")
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M):
        site, x, y, columns, rows, step_x, step_y = row.groups()
        if site not in SITES:
            raise CheckError(f"{path}: row on unknown site {site}")
        width, height = SITES[site]
        x, y = int(x) / scale, int(y) / scale
        low_x, low_y = min(low_x, x), min(low_y, y)
        high_x = max(high_x, x + (int(columns) - 1) * int(step_x) / scale + width)
        high_y = max(high_y, y + (int(rows) - 1) * int(step_y) / scale + height)
    if low_x == float("inf"):
        raise CheckError(f"{path}: no ROW statements")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        raise CheckError(f"{path}: {len(components)} components read, {section[1]} declared")
    counts = {"standard": 0, "slvt": 0, "tap": 0, "fill": 0, "block": 0}
    areas = {"standard": 0.0, "tap": 0.0, "fill": 0.0, "block": 0.0}
    for name, master in components:
        if master not in masters:
            raise CheckError(f"{path}: component {name} has master {master}, which no LEF read defines")
        kind, area = masters[master]
        if kind.startswith("BLOCK"):
            group = "block"
        elif kind == "CORE WELLTAP":
            group = "tap"
        elif kind == "CORE SPACER":
            group = "fill"
        elif kind.startswith("CORE"):
            group = "standard"
            if master.endswith("_SL"):
                counts["slvt"] += 1
        else:
            raise CheckError(f"{path}: component {name} has master {master} of class {kind}")
        counts[group] += 1
        areas[group] += area
    core = (high_x - low_x) * (high_y - low_y)
    return counts, areas, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--checks-dir")
    parser.add_argument("--stage", default="final", choices=("final", "place"))
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    parser.add_argument("--report")
    args = parser.parse_args()

    build = Path(args.build)
    report = Path(args.report or Path(args.checks_dir or build / "checks") / "slvt_utilization.txt")
    report.parent.mkdir(parents=True, exist_ok=True)
    defs = {
        "resharder_slice": Path(args.slice_def or build / "resharder_slice" / f"{args.stage}.def"),
        "resharder": Path(args.top_def or build / "resharder" / f"{args.stage}.def"),
    }
    lines = [f"slvt and utilization: {defs['resharder_slice']}, {defs['resharder']}",
             f"{'level':<16} {'cells':>7} {'SLVT':>6} {'share':>6} {'taps':>6} {'fill':>6} {'cell um2':>9} "
             f"{'core um2':>9} {'macros':>8} {'util':>6} {'limit':>6}  result"]
    failed = 0
    try:
        lefs = kit_lefs() + [build / "resharder_slice" / "views" / "resharder_slice.lef"]
        masters = read_masters(lefs)
        measured = {level: read_def(path, masters) for level, path in defs.items()}
        limits = {level: utilization_limit(level) for level in defs}
    except CheckError as error:
        report.write_text(f"FAIL slvt and utilization: {error}\n")
        print(f"FAIL slvt and utilization: {error}")
        return 1

    total_cells = 0
    total_slvt = 0
    for level, (counts, areas, core) in measured.items():
        copies = 4 if level == "resharder_slice" else 1
        total_cells += copies * counts["standard"]
        total_slvt += copies * counts["slvt"]
        share = counts["slvt"] / counts["standard"] if counts["standard"] else 1.0
        placed = areas["standard"] + areas["tap"]
        free = core - areas["block"]
        utilization = placed / free
        missed = []
        if share > SLVT_LIMIT:
            missed.append(f"SLVT {share:.1%} over {SLVT_LIMIT:.0%}")
        if utilization > limits[level]:
            missed.append(f"utilization {utilization:.1%} over {limits[level]:.0%}")
        failed += bool(missed)
        lines.append(f"{level:<16} {counts['standard']:>7} {counts['slvt']:>6} {share:>6.1%} {counts['tap']:>6} "
                     f"{counts['fill']:>6} {placed:>9.0f} {core:>9.0f} {areas['block']:>8.0f} {utilization:>6.1%} "
                     f"{limits[level]:>6.0%}  {'FAIL ' + ', '.join(missed) if missed else 'pass'}")
    share = total_slvt / total_cells
    ok = share <= SLVT_LIMIT
    failed += not ok
    lines.append(f"{'all levels':<16} {total_cells:>7} {total_slvt:>6} {share:>6.1%} {'':>6} {'':>6} {'':>9} "
                 f"{'':>9} {'':>8} {'':>6} {'':>6}  {'pass' if ok else f'FAIL SLVT {share:.1%} over 35%'}")
    lines.append("all levels count the slice four times; cells exclude taps, fill and blocks, and the cell area "
                 "includes taps")
    lines.append(f"slvt and utilization: {'FAIL' if failed else 'pass'}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
