#!/usr/bin/env python3
# Test fault: the east column of partitions moved away from the west column

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: widen_channel.py DEF PARTITION MICRONS")
path, partition, microns = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Find the copies of the partition
pattern = re.compile(rf"^(\s*- (\S+) {re.escape(partition)} \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M)
copies = pattern.findall(text)
if len(copies) != 4:
    sys.exit(f"widen_channel: {len(copies)} copies of {partition} in {path}, 4 expected")

# Move the two eastern copies east
east = sorted(copies, key=lambda copy: int(copy[2]))[2:]
names = {copy[1] for copy in east}
shift = round(microns * dbu)


def move(match):
    if match.group(2) not in names:
        return match.group(0)
    return f"{match.group(1)}{int(match.group(3)) + shift} {match.group(4)}{match.group(5)}"


with open(path + ".new", "w") as out:
    out.write(pattern.sub(move, text))
os.replace(path + ".new", path)
print(f"widen_channel: {' and '.join(sorted(names))} moved {microns:g} um east in {path}")
