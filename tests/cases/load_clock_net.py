#!/usr/bin/env python3
# Test fault: a heavy load on one clock net of a SPEF

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: load_clock_net.py SPEF NET PICOFARADS")
path, net, extra = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(path).read().split("\n")

# Find the net's name in the SPEF's name map
key = net
for line in lines:
    if line.startswith("*D_NET"):
        break
    fields = line.split()
    if len(fields) == 2 and fields[1] == net:
        key = fields[0]
        break

# Add the load to the first grounded node of the net
start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["*D_NET", key]), None)
if start is None:
    sys.exit(f"load_clock_net: no net {net} in {path}")
total = float(lines[start].split()[2])
node = None
for index in range(start + 1, len(lines)):
    fields = lines[index].split()
    if fields[:1] == ["*END"]:
        break
    if len(fields) == 3 and re.fullmatch(r"\d+", fields[0]):
        node = fields[1]
        lines[index] = f"{fields[0]} {node} {float(fields[2]) + extra:g}"
        break
if node is None:
    sys.exit(f"load_clock_net: net {net} has no grounded capacitance in {path}")
lines[start] = f"*D_NET {key} {total + extra:g}"

# Replace the file with the damaged copy
with open(path + ".new", "w") as out:
    out.write("\n".join(lines))
os.replace(path + ".new", path)
print(f"load_clock_net: {extra:g} pF added at {node} of {net} in {path}")
