#!/usr/bin/env python3
# Test fault: the ECO's list of used spare cells damaged

import os
import sys

usage = "usage: damage_spare_list.py USED_LIST stranger INSTANCE | absent | cut"
if len(sys.argv) < 3:
    sys.exit(usage)
path, mode = sys.argv[1:3]
lines = open(path).read().rstrip("\n").split("\n")
rows = [index for index, line in enumerate(lines) if line.count(",") == 4 and line.startswith("spare_")]
if not rows:
    sys.exit(f"damage_spare_list: no used spare in {path}")
instance, cluster, kind, pin, net = lines[rows[0]].split(",")

# Add a row for a cell that is no spare
if mode == "stranger" and len(sys.argv) == 4:
    lines.append(f"{sys.argv[3]},{cluster},{kind},{pin},{net}")
    what = f"a row for {sys.argv[3]} added"

# Add a row for a spare that the layout does not hold
elif mode == "absent" and len(sys.argv) == 3:
    lines.append(f"spare_c99_{kind}_0,c99,{kind},{pin},{net}")
    what = f"a row for spare_c99_{kind}_0 added"

# Cut the last row after its pin, as a write that stopped short leaves it
elif mode == "cut" and len(sys.argv) == 3:
    lines[rows[-1]] = lines[rows[-1]].rsplit(",", 1)[0]
    what = f"row {rows[-1] + 1} cut to '{lines[rows[-1]]}'"
else:
    sys.exit(usage)

# Replace the file with the damaged copy
with open(path + ".new", "w") as out:
    out.write("\n".join(lines) + "\n")
os.replace(path + ".new", path)
print(f"damage_spare_list: {what} in {path}")
