#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

# the kit ships Verilog for its RVT cells only, so the LVT and SLVT cells of the netlists get copies
# renamed by their suffix; the primitives are guarded by defines, so the copies do not repeat them
kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
groups = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

if len(sys.argv) != 2:
    sys.exit("usage: cell_models.py OUTPUT.v")

sources = []
for group in groups:
    found = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
    if len(found) != 1:
        sys.exit(f"FAIL cell models: expected one {group} model in {kit}, found {len(found)}")
    sources.append(found[0])
sources.append(kit / "empty.v")

parts = []
for source in sources:
    if not source.is_file():
        sys.exit(f"FAIL cell models: {source} is missing")
    text = source.read_text()
    parts.append(text)
    for suffix in ("L", "SL"):
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))

output = Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(parts))
modules = len(re.findall(r"^module\s", output.read_text(), re.M))
print(f"cell models: {modules} modules from {len(sources)} files into {output}")
