#!/usr/bin/env python3
# Port timing of two Liberty views of one block
#
# Reads the timing arcs of every pin of both views, pairs them by pin, related pin, timing type and
# table, and prints for each group of ports (the name up to its first underscore) the largest change
# of any table value and the arc where it lies. A table whose index points changed is compared by its
# largest value alone, and counted. It is a report for the integration notes and judges nothing; it
# fails only when a view cannot be read or the two views have different arcs.
# Usage: compare_views.py OLD.lib NEW.lib

import re
import sys


def arcs(path):
    """Return {(pin, related pin, timing type, table): [values]}."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for pin_match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        pin = pin_match.group(1)
        end = text.find('\n    pin(', pin_match.end())
        end = len(text) if end < 0 else end
        body = text[pin_match.end():end]
        for timing in re.finditer(r'\btiming\(\)\s*\{(.*?)\n\s{6}\}', body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r'timing_type\s*:\s*(\w+)', block)
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{(.*?)\}', block, re.S):
                numbers = re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', ' '.join(re.findall(r'values\(([^)]*)\)', table.group(3))))
                key = (pin, related.group(1) if related else '-', kind.group(1) if kind else '-', table.group(1))
                found[key] = [float(number) for number in numbers]
    if not found:
        sys.exit(f'compare_views: FAIL, no timing arcs read from {path}')
    return found


old = arcs(sys.argv[1])
new = arcs(sys.argv[2])
if set(old) != set(new):
    missing = sorted(set(old) ^ set(new))[:5]
    sys.exit(f'compare_views: FAIL, the views have different arcs, for example {missing}')
groups = {}
reshaped = 0
for key in old:
    if len(old[key]) != len(new[key]):
        reshaped += 1
        change = abs(max(new[key], default=0.0) - max(old[key], default=0.0))
    else:
        change = max((abs(b - a) for a, b in zip(old[key], new[key])), default=0.0)
    group = re.sub(r'_.*|\[.*', '', key[0])
    if group not in groups or change > groups[group][0]:
        groups[group] = (change, key)
print(f'Views: {len(old)} tables compared in {sys.argv[1]} and {sys.argv[2]}, {reshaped} of them by their largest value')
for group in sorted(groups):
    change, key = groups[group]
    print(f'Views: {group}_*: largest change {change:.2f} ps, at {key[0]} from {key[1]}, {key[2]} {key[3]}')
