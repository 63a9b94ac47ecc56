#!/usr/bin/env python3
# Test fault: a spare cell that the ECO's list leaves free taken off its tie net

import os
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: untie_free_spare.py DEF USED_LIST [KIND]")
path, list_path = sys.argv[1:3]
kind = sys.argv[3] if len(sys.argv) == 4 else "flop"
text = open(path).read()

# Read the used spares
used = set()
for line in open(list_path):
    fields = [field.strip() for field in line.split(",")]
    if len(fields) == 5 and fields[0].startswith("spare_"):
        used.add(fields[0])

# Find the first free spare of the kind on its tie net
# The lowest cluster and index are taken, so the choice is the same on every run.
nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
if not nets:
    sys.exit(f"untie_free_spare: no NETS section in {path}")
ties = {match.group(1): match for match in re.finditer(r"^\s*- (spare_c\d\d_low) (.*?);", nets.group(0), re.S | re.M)}
choice = None
for tie in sorted(ties):
    pins = re.findall(rf"\( (spare_c\d\d_{kind}_\d+) (\S+) \)", ties[tie].group(2).split(" + ")[0])
    for instance, pin in sorted(pins):
        if instance not in used:
            choice = (tie, instance, pin)
            break
    if choice:
        break
if choice is None:
    sys.exit(f"untie_free_spare: no free {kind} spare on a tie net in {path}")
tie, instance, pin = choice

# Take the pin out of its tie net, which leaves it open
start = nets.start() + ties[tie].start()
connection = f"( {instance} {pin} )"
where = text.find(connection, start)
text = text[:where] + text[where + len(connection):]
print(f"untie_free_spare: {instance}/{pin} taken off {tie} in {path}, a {kind} that {list_path} leaves free")

# Replace the file with the damaged copy
with open(path + ".new", "w") as out:
    out.write(text)
os.replace(path + ".new", path)
