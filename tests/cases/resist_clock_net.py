#!/usr/bin/env python3
# Test fault: a resistive clock net in a SPEF

import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: resist_clock_net.py SPEF NET FACTOR")
path, net, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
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

# Scale every resistor of the net
start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["*D_NET", key]), None)
if start is None:
    sys.exit(f"resist_clock_net: no net {net} in {path}")
section = None
scaled = 0
for index in range(start + 1, len(lines)):
    fields = lines[index].split()
    if fields[:1] == ["*END"]:
        break
    if fields[:1] and fields[0].startswith("*"):
        section = fields[0]
        continue
    if section == "*RES" and len(fields) == 4:
        lines[index] = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:g}"
        scaled += 1
if not scaled:
    sys.exit(f"resist_clock_net: net {net} has no resistors in {path}")

# Replace the file with the damaged copy
with open(path + ".new", "w") as out:
    out.write("\n".join(lines))
os.replace(path + ".new", path)
print(f"resist_clock_net: {scaled} resistors of {net} scaled by {factor:g} in {path}")
