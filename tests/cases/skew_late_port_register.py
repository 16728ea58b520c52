#!/usr/bin/env python3
import re
import sys

# the slice's flit output register gets its clock through eight more buffers, which is more than the
# skew limit at either corner, in every slice copy
BUFFERS = 8
if len(sys.argv) != 3:
    sys.exit("usage: skew_late_port_register.py NETLIST COPY")
text = open(sys.argv[1]).read()
cell = re.search(r"\\u_output_stage\.u_skid\.out_valid_q\S*\s*\((.*?)\);", text, re.S)
if not cell:
    sys.exit("the flit output register u_output_stage.u_skid.out_valid_q is not in the netlist")
clock = re.search(r"\.CLK\(([^)]*)\)", cell[1])
if not clock:
    sys.exit("the flit output register has no CLK connection")
chain = [clock[1]] + [f"late_clock_{index}" for index in range(BUFFERS)]
cells = "".join(f" BUFx2_ASAP7_75t_R late_clock_buffer_{index} (.A({chain[index]}), .Y({chain[index + 1]}));\n"
                for index in range(BUFFERS))
wires = "".join(f" wire {name};\n" for name in chain[1:])
start = cell.start(1) + clock.start(1)
end = cell.start(1) + clock.end(1)
text = text[:start] + chain[-1] + text[end:]
last = text.rfind("endmodule")
open(sys.argv[2], "w").write(text[:last] + wires + cells + text[last:])
print(f"flit output register: CLK {clock[1]} through {BUFFERS} added buffers")
