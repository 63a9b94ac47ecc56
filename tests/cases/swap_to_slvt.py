#!/usr/bin/env python3
# Test fault: every RVT cell of a DEF swapped to its SLVT twin

import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: swap_to_slvt.py DEF")
path = sys.argv[1]

# Rename the masters in the component section only
swapped = 0
in_components = False
with open(path) as source, open(path + ".new", "w") as out:
    for line in source:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            line, count = re.subn(r"^(\s*- \S+ \S+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", line)
            swapped += count
        out.write(line)
if swapped == 0:
    os.remove(path + ".new")
    sys.exit(f"swap_to_slvt: no RVT cell in {path}")
os.replace(path + ".new", path)
print(f"swap_to_slvt: {swapped} RVT cells swapped to SLVT in {path}")
