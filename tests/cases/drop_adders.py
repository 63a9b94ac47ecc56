#!/usr/bin/env python3
# Test fault: every full-adder cell taken out of a netlist

import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: drop_adders.py NETLIST")
path = sys.argv[1]

# Drop each full-adder instance, up to the semicolon that ends it
with open(path) as source:
    text = source.read()
text, count = re.subn(r"\n FAx1_ASAP7_75t_\w+ [^;]*;", "", text)
if count == 0:
    sys.exit(f"drop_adders: {path} has no full-adder cell")
with open(path + ".new", "w") as out:
    out.write(text)
os.replace(path + ".new", path)
print(f"drop_adders: {count} full-adder cells taken out of {path}")
