#!/usr/bin/env python3
# Test fault: a pin shifted along its own edge

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: shift_pin.py DEF PIN TRACKS")
path, pin, tracks = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = open(path).read().split("\n")

# Find the die and the pin's layer and placement
die = [int(value) for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]
start = next((index for index, line in enumerate(lines) if re.match(rf"\s*- {re.escape(pin)} \+ NET ", line)), None)
if start is None:
    sys.exit(f"shift_pin: no pin {pin} in {path}")
layer = None
placed_index = None
for index in range(start + 1, len(lines)):
    shape = re.search(r"\+ LAYER (\S+) ", lines[index])
    if shape:
        layer = shape.group(1)
    placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines[index])
    if placed:
        placed_index = index
        break
if layer is None or placed_index is None:
    sys.exit(f"shift_pin: {pin} has no shape or placement in {path}")
kind, x, y = placed.group(1), int(placed.group(2)), int(placed.group(3))

# Take the track pitch along the pin's edge: y tracks on the west and east edges, x tracks on the others
distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
edge = min(distances, key=distances.get)
along_y = edge in ("west", "east")
axis = "Y" if along_y else "X"
grid = next((line for line in lines if re.match(rf"TRACKS {axis} \S+ DO \S+ STEP \S+ LAYER {re.escape(layer)} ;", line)), None)
if grid is None:
    sys.exit(f"shift_pin: no {axis} tracks of {layer} in {path}")
step = int(re.search(r"STEP (\d+)", grid).group(1))

# Shift the pin by whole tracks
if along_y:
    y += tracks * step
else:
    x += tracks * step
lines[placed_index] = lines[placed_index].replace(placed.group(0), f"+ {kind} ( {x} {y} )")
print(f"shift_pin: {pin} shifted by {tracks} {layer} tracks along the {edge} edge to ( {x} {y} ) in {path}")

# Replace the file with the damaged copy
with open(path + ".new", "w") as out:
    out.write("\n".join(lines))
os.replace(path + ".new", path)
