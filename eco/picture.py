#!/usr/bin/env python3
"""Picture of an ECO's changed area: base cells grey, new cells red, moved cells blue, as a PNG."""

import argparse
import re
import struct
import zlib

import numpy as np


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    units = 1000
    cells = []
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.search(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="reports/eco_changes.txt of the ECO")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = components(args.def_file)
    moved = {line.split()[1].replace("\\", "") for line in open(args.changes) if line.startswith("moved ")}
    new = [cell for cell in cells if cell[0].startswith(args.prefix)]
    if not new:
        raise SystemExit(f"no cell named {args.prefix}* in {args.def_file}")
    for cell in new:
        if cell[1] not in sizes:
            raise SystemExit(f"no size for {cell[1]} in the LEFs")
    left = min(cell[2] for cell in new) - args.margin
    bottom = min(cell[3] for cell in new) - args.margin
    right = max(cell[2] + sizes[cell[1]][0] for cell in new) + args.margin
    top = max(cell[3] + sizes[cell[1]][1] for cell in new) + args.margin
    scale = args.width / (right - left)
    height = max(1, int(round((top - bottom) * scale)))
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)

    # fill and taps are left out, so the logic reads
    layers = [(False, (170, 170, 170)), (True, (40, 90, 220)), (True, (220, 30, 30))]
    for layer, (_, colour) in enumerate(layers):
        for name, master, x, y, _ in cells:
            if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            kind = 2 if name.startswith(args.prefix) else 1 if name in moved else 0
            if kind != layer:
                continue
            width, cell_height = sizes[master]
            if x + width < left or x > right or y + cell_height < bottom or y > top:
                continue
            x0 = int((x - left) * scale)
            x1 = max(x0 + 1, int((x + width - left) * scale) - 1)
            y1 = height - int((y - bottom) * scale)
            y0 = min(y1 - 1, height - int((y + cell_height - bottom) * scale) + 1)
            image[max(0, y0):max(0, y1), max(0, x0):max(0, x1)] = colour
    write_png(args.out, image)
    print(f"{args.out}: {len(new)} new cells, {len(moved)} moved, area {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")


if __name__ == "__main__":
    main()
