#!/usr/bin/env python3
# Test fault: a spare flop's pin taken off its tie net

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: untie_spare_flop.py DEF FLOP PIN")
path, flop, pin = sys.argv[1:]
text = open(path).read()

# Take the pin out of the NETS section, which leaves it open
nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
if not nets:
    sys.exit(f"untie_spare_flop: no NETS section in {path}")
connection = f"( {flop} {pin} )"
where = text.find(connection, nets.start(), nets.end())
if where < 0:
    sys.exit(f"untie_spare_flop: {flop} {pin} is on no net in {path}")
text = text[:where] + text[where + len(connection):]
print(f"untie_spare_flop: {flop}/{pin} taken off its net in {path}")

# Replace the file with the damaged copy
with open(path + ".new", "w") as out:
    out.write(text)
os.replace(path + ".new", path)
