#!/usr/bin/env python3
import re
import sys

# every inverter, buffer and AND-OR or OR-AND gate of the DEF swapped for its SLVT twin
if len(sys.argv) != 3:
    sys.exit("usage: slvt_swap_to_sl.py DEF COPY")
text = open(sys.argv[1]).read()
text, swapped = re.subn(r"^(\s*-\s+\S+\s+(?:INV|BUF|AO|OA)\w*_ASAP7_75t)_(?:R|L)\b", r"\1_SL", text, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"{swapped} cells swapped for SLVT")
