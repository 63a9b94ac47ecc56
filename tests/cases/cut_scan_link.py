#!/usr/bin/env python3
# Test fault: one scan link of a netlist cut

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: cut_scan_link.py NETLIST FLOP")
path, target = sys.argv[1], int(sys.argv[2])

# Tie the scan input of the target-th scan flop low
# Spare flops are not counted, since their scan inputs are tied low already.
flop = 0
name = ""
spare = False
done = False
with open(path) as source, open(path + ".new", "w") as out:
    for line in source:
        if line.startswith(" SDFH"):
            spare = re.match(r"spare_c\d\d_flop_\d+$", line.split()[1]) is not None
            if not spare:
                flop += 1
                name = line.split()[1]
        if not done and not spare and flop == target:
            line, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", line)
            done = count > 0
        out.write(line)
if not done:
    os.remove(path + ".new")
    sys.exit(f"cut_scan_link: {path} has {flop} scan flops, none cut")
os.replace(path + ".new", path)
print(f"cut_scan_link: scan input of {name} (scan flop {target} of {flop}) tied low in {path}")
