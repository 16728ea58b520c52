#!/usr/bin/env python3
import re
import sys

# the scan input of the middle scan flop of the netlist tied low, which cuts its chain there
if len(sys.argv) != 3:
    sys.exit("usage: scan_chain_broken.py NETLIST COPY")
text = open(sys.argv[1]).read()
cells = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if not cells:
    sys.exit("no scan flops in the netlist")
cell = cells[len(cells) // 2]
scan_input = re.search(r"\.SI\(([^)]*)\)", cell[2])
if not scan_input:
    sys.exit(f"scan flop {cell[1]} has no SI connection")
start = cell.start(2) + scan_input.start(1)
end = cell.start(2) + scan_input.end(1)
open(sys.argv[2], "w").write(text[:start] + "1'b0" + text[end:])
print(f"scan flop {cell[1]}: SI {scan_input[1]} tied low")
