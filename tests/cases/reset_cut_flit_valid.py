#!/usr/bin/env python3
import re
import sys

# the slice's flit output register takes its own output as data, so no reset reaches it
if len(sys.argv) != 3:
    sys.exit("usage: reset_cut_flit_valid.py NETLIST COPY")
text = open(sys.argv[1]).read()
cell = re.search(r"\\u_output_stage\.u_skid\.out_valid_q\S*\s*\((.*?)\);", text, re.S)
if not cell:
    sys.exit("the flit output register u_output_stage.u_skid.out_valid_q is not in the netlist")
pins = cell[1]
output = re.search(r"\.QN\(([^)]*)\)", pins)
data = re.search(r"\.D\(([^)]*)\)", pins)
if not output or not data:
    sys.exit("the flit output register has no QN or D connection")
cut = pins[:data.start()] + f".D({output[1]})" + pins[data.end():]
open(sys.argv[2], "w").write(text[:cell.start(1)] + cut + text[cell.end(1):])
print(f"flit output register: D {data[1]} replaced by its own QN {output[1]}")
