#!/usr/bin/env python3
# Test fault: one cluster of spare cells removed from a DEF

import math
import os
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: remove_spare_cluster.py DEF [CLUSTER]")
path = sys.argv[1]
lines = open(path).read().split("\n")


# Split a section into its entries, each from its "- " line to the line that ends it with ";"
def section(name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        return None
    entries = []
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith("- ") or not entries:
            entries.append([])
        entries[-1].append(lines[index])
    return start, end, entries


components = section("COMPONENTS")
if components is None:
    sys.exit(f"remove_spare_cluster: no COMPONENTS section in {path}")

# Find the clusters and the logic cells
# Places are taken at the cells' origins, which is close enough to choose a cluster. Logic cells are the
# kit's cells other than spares, fill, decaps, taps and ties.
places = {}
logic = []
placement = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
for entry in components[2]:
    match = placement.match(" ".join(entry))
    if not match:
        continue
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    cluster = re.match(r"spare_c(\d\d)_", name)
    if cluster:
        places.setdefault(cluster.group(1), []).append((x, y))
    elif "_ASAP7_75t_" in master and not master.startswith(("FILLER", "DECAP", "TAPCELL", "TIE")):
        logic.append((x, y))
if not places:
    sys.exit(f"remove_spare_cluster: no placed spare cell in {path}")
centres = {number: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
           for number, cells in places.items()}
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:100])).group(1))

# Find, for each cluster, how far its logic cells would be from the next cluster without it
hole = dict.fromkeys(centres, 0.0)
if len(centres) > 1:
    for point in logic:
        first, second = sorted((math.dist(point, centre), number) for number, centre in centres.items())[:2]
        hole[first[1]] = max(hole[first[1]], second[0] / dbu)

# Remove the cluster that leaves the widest hole, unless one is named
if len(sys.argv) == 3:
    number = sys.argv[2].removeprefix("c").zfill(2)
    if number not in centres:
        sys.exit(f"remove_spare_cluster: no cluster c{number} in {path}")
else:
    number = max(sorted(centres), key=lambda cluster: hole[cluster])
prefix = f"spare_c{number}_"
pin = re.compile(rf"\s*\( {prefix}\S+ \S+ \)")


# Drop the cluster's components, its tie net and every pin of its cells on other nets
def prune(name, keep):
    found = section(name)
    if found is None:
        return None, 0
    start, end, entries = found
    kept = [entry for entry in entries if keep(entry)]
    removed = len(entries) - len(kept)
    body = [pin.sub("", line) for entry in kept for line in entry]
    body = [line for line in body if line.strip()]
    header = re.sub(r"\d+", str(len(kept)), lines[start], count=1)
    return lines[:start] + [header] + body + lines[end:], removed


lines, cells = prune("COMPONENTS", lambda entry: not entry[0].lstrip().startswith(f"- {prefix}"))
lines, nets = prune("NETS", lambda entry: not entry[0].lstrip().startswith(f"- {prefix}low"))
if "SPECIALNETS" in "\n".join(lines):
    lines = prune("SPECIALNETS", lambda entry: True)[0] or lines

# Replace the file with the damaged copy
with open(path + ".new", "w") as out:
    out.write("\n".join(lines))
os.replace(path + ".new", path)
print(f"remove_spare_cluster: c{number} removed from {path}, {cells} cells and {nets} tie net; "
      f"its farthest logic cell is about {hole[number]:.1f} um from the next cluster")
