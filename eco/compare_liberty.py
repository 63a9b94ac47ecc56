#!/usr/bin/env python3
# Port timing of two Liberty views of one block compared
#
# Both views are written by the same tool from one outline and one set of pins, so they hold the same
# groups in the same order; they are compared line by line, and every number that differs is given
# with the pin and related pin of its timing group. The script fails on a file that it can't read, on
# views of other shape, and on lines that differ in more than their numbers.

import re
import sys

NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE]-?\d+)?')


def read(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        sys.exit(f'Liberty: FAIL: cannot read {path}: {error}')


def main():
    before, after = read(sys.argv[1]), read(sys.argv[2])
    if len(before) != len(after):
        sys.exit(f'Liberty: FAIL: {len(before)} and {len(after)} lines, the views differ in shape')
    pin = related = '-'
    worst = {}
    for old, new in zip(before, after):
        match = re.search(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', old)
        if match:
            pin = match.group(1)
        match = re.search(r'related_pin\s*:\s*"?([^";]+)"?', old)
        if match:
            related = match.group(1)
        if old == new:
            continue
        if NUMBER.sub('#', old) != NUMBER.sub('#', new):
            sys.exit(f'Liberty: FAIL: a line differs in more than its numbers:\n  {old}\n  {new}')
        if re.search(r'date|version', old, re.I):
            continue
        for a, b in zip(NUMBER.findall(old), NUMBER.findall(new)):
            difference = abs(float(a) - float(b))
            if difference > 0:
                key = (pin, related)
                worst[key] = max(worst.get(key, 0.0), difference)
    for (pin_name, related_name), value in sorted(worst.items(), key=lambda item: -item[1])[:15]:
        print(f'Liberty: {pin_name} (related {related_name}): up to {value:g} apart')
    print(f'Liberty: {len(worst)} pin and related-pin pairs differ between {sys.argv[1]} and {sys.argv[2]}')


if __name__ == '__main__':
    main()
