#!/usr/bin/env python3
# Cells that an ECO added, removed or resized
#
# Compares the components of two DEF files, fillers, decaps and taps aside, and prints each change.
# Usage: compare_cells.py START.def FINAL.def

import re
import sys


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    return dict(re.findall(r'^\s*- (\S+) (\S+)', section, re.M))


def is_fill(master):
    return master.startswith(('FILLER', 'DECAP', 'TAPCELL'))


start = components(sys.argv[1])
final = components(sys.argv[2])
added = sorted(name for name, master in final.items() if name not in start and not is_fill(master))
removed = sorted(name for name, master in start.items() if name not in final and not is_fill(master))
resized = sorted(name for name in start if name in final and start[name] != final[name] and not is_fill(start[name]))
print(f'Cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized')
for name in added:
    print(f'Cells: added {name} {final[name]}')
for name in removed:
    print(f'Cells: removed {name} {start[name]}')
for name in resized:
    print(f'Cells: resized {name} {start[name]} -> {final[name]}')
