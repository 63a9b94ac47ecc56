#!/usr/bin/env python3
# Test fault: one pin shape of an abstract moved by one track

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: shift_lef_pin.py LEF PIN")
path, pin = sys.argv[1], sys.argv[2]

# Move the first rectangle of the pin 0.048 um up
with open(path) as source:
    lines = source.readlines()
inside = False
done = False
for number, line in enumerate(lines):
    if re.match(rf"\s*PIN {re.escape(pin)}\s*$", line):
        inside = True
    elif inside and not done:
        match = re.match(r"(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)", line)
        if match:
            low = float(match.group(3)) + 0.048
            high = float(match.group(5)) + 0.048
            lines[number] = f"{match.group(1)}{match.group(2)} {low:.3f} {match.group(4)} {high:.3f}{match.group(6)}\n"
            done = True
if not done:
    sys.exit(f"shift_lef_pin: {path} has no rectangle for pin {pin}")
with open(path + ".new", "w") as out:
    out.writelines(lines)
os.replace(path + ".new", path)
print(f"shift_lef_pin: first rectangle of {pin} moved 0.048 um up in {path}")
