# obstructions of a block's abstract, clipped to its outline
# the abstract blocks each occupied layer over its full extent, and the rails of the outer rows reach half their
# width past the outline, so the top's wires could not reach the pins on the edges; layers above the rails are
# clipped to the outline and the rails' own layers stay as written
import re
import sys

RAIL_LAYERS = {"M1", "M2"}


def main(source, target):
    text = open(source).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"trim_abstract: no SIZE in {source}")
    width, height = float(size.group(1)), float(size.group(2))
    obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S)
    if not obs:
        sys.exit(f"trim_abstract: no OBS in {source}")

    layer = None
    clipped = 0
    lines = []
    for line in obs.group(2).splitlines(keepends=True):
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
            lines.append(line)
            continue
        rect = re.match(r"(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
        if not rect:
            if line.strip():
                sys.exit(f"trim_abstract: unread line in OBS: {line.strip()}")
            lines.append(line)
            continue
        x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
        if layer is not None and re.fullmatch(r"M\d+", layer) and layer not in RAIL_LAYERS:
            new = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
            if new != (x0, y0, x1, y1):
                clipped += 1
            x0, y0, x1, y1 = new
        lines.append(f"{rect.group(1)}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n")

    if layer is None:
        sys.exit(f"trim_abstract: no layer in the OBS of {source}")
    text = text[: obs.start(2)] + "".join(lines) + text[obs.end(2):]
    open(target, "w").write(text)
    print(f"trim_abstract: {clipped} obstructions clipped to {width:g} x {height:g} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: trim_abstract.py SOURCE.lef TARGET.lef")
    main(sys.argv[1], sys.argv[2])
