# copies of the kit's sequential Liberty for the open timer, with the clock gates' clock arcs unconditional
# the gates' clock-to-output arcs hold only "when (ENA) + (!ENA * SE)", and the open timer drops such an arc
# once scan_en is held at 1, so in mode shift every register behind a gate loses its clock and goes untimed;
# the arc is there whenever the gate is open, and the gate's enable keeps its own clock gating check
import gzip
import os
import re
import sys

CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')


def main(out_dir, sources):
    os.makedirs(out_dir, exist_ok=True)
    for source in sources:
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rt") as stream:
            lines = stream.read().splitlines(keepends=True)
        cell = None
        kept = []
        dropped = 0
        for line in lines:
            named = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if named:
                cell = named.group(1)
            if CONDITION.match(line):
                if not cell or not cell.startswith("ICG"):
                    sys.exit(f"handoff_liberty: the clock gate's condition in {cell} of {source}")
                dropped += 1
                continue
            kept.append(line)
        if not dropped:
            sys.exit(f"handoff_liberty: no clock gate condition in {source}")
        target = os.path.join(out_dir, os.path.basename(source).removesuffix(".gz"))
        with open(target, "w") as stream:
            stream.writelines(kept)
        print(f"handoff_liberty: {target}, {dropped} clock arc conditions left out")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_liberty.py OUT_DIR LIBERTY...")
    main(sys.argv[1], sys.argv[2:])
