#!/usr/bin/env python3
"""Cells of a routed DEF by kind

Usage: cell_kinds.py DEF [DEF ...]

Counts the placed cells of each DEF, fillers and decaps left out, by the names that the flow's steps
give them: hold buffers, buffers of the design and timing repairs and of the ports, the clock tree,
the scan-enable tree, spare cells, taps and tie cells, macros and the design's own logic.
"""
import collections
import re
import sys

KINDS = [
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|load_slew|max_length|max_cap|split|wire|input|output)\d", name)),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|clknet|clock_)", name) or name.endswith(("_clock_tap", "_clock_driver", "_clock_delay"))),
    ("scan-enable tree", lambda name, master: name.startswith("scan_en")),
    ("spare cells", lambda name, master: re.match(r"spare_c\d\d_[a-z0-9]+_\d+$", name)),
    ("taps and ties", lambda name, master: master.startswith(("TAPCELL", "TIE"))),
    ("macros and partitions", lambda name, master: master.startswith(("fake", "salu_unit"))),
    ("own logic", lambda name, master: True),
]


def count(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"cell_kinds: no COMPONENTS section in {path}")
    kinds = collections.Counter()
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        name, master = match.groups()
        if master.startswith(("FILLER", "DECAP")):
            continue
        kinds[next(kind for kind, test in KINDS if test(name, master))] += 1
    return kinds


# Report each DEF in a column
tables = [count(path) for path in sys.argv[1:]]
if not tables:
    sys.exit(__doc__)
print(f"{'kind':24}" + "".join(f"{index + 1:>10}" for index in range(len(tables))))
for kind, _ in KINDS:
    print(f"{kind:24}" + "".join(f"{table[kind]:>10}" for table in tables))
print(f"{'all':24}" + "".join(f"{sum(table.values()):>10}" for table in tables))
for index, path in enumerate(sys.argv[1:]):
    print(f"{index + 1}: {path}")
