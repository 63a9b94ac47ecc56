#!/usr/bin/env python3
# Test fault: a pin moved to the west edge

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: move_pin.py DEF PIN")
path, pin = sys.argv[1:]
lines = open(path).read().split("\n")

# Find the die's west edge
die = next(line for line in lines if line.startswith("DIEAREA"))
west = int(re.findall(r"-?\d+", die)[0])

# Move the pin so that its shape touches that edge
start = next((index for index, line in enumerate(lines) if re.match(rf"\s*- {re.escape(pin)} \+ NET ", line)), None)
if start is None:
    sys.exit(f"move_pin: no pin {pin} in {path}")
moved = False
for index in range(start + 1, len(lines)):
    rect = re.search(r"\+ LAYER \S+ \( (-?\d+) ", lines[index])
    if rect:
        half = -int(rect.group(1))
    placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines[index])
    if placed:
        x = west + half
        lines[index] = lines[index].replace(placed.group(0), f"+ {placed.group(1)} ( {x} {placed.group(3)} )")
        print(f"move_pin: {pin} moved from x {placed.group(2)} to {x} in {path}")
        moved = True
        break
if not moved:
    sys.exit(f"move_pin: {pin} has no placement in {path}")

# Replace the file with the damaged copy
with open(path + ".new", "w") as out:
    out.write("\n".join(lines))
os.replace(path + ".new", path)
