#!/usr/bin/env python3
# Two abstracts of one block compared pin by pin
#
# An abstract written from a database that was read back from DEF can list its pins in another order,
# so the pins are compared as a set: every pin's block of text, and the text outside the pins, must be
# the same. The script fails on a file that it can't read or that holds no macro.

import re
import sys


def blocks(path):
    """The macro's text outside its pins, and each pin's block by name."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'Abstract: FAIL: cannot read {path}: {error}')
    if not re.search(r'^MACRO ', text, re.M):
        sys.exit(f'Abstract: FAIL: {path} holds no macro')
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n.*?^  END \1\n', text, re.M | re.S):
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r'^  PIN (\S+)\n.*?^  END \1\n', '', text, flags=re.M | re.S)
    return rest, pins


def main():
    before, after = sys.argv[1:3]
    rest_before, pins_before = blocks(before)
    rest_after, pins_after = blocks(after)
    differ = sorted(name for name in set(pins_before) | set(pins_after) if pins_before.get(name) != pins_after.get(name))
    order = list(pins_before) != list(pins_after)
    if differ or rest_before != rest_after:
        print(f'Abstract: FAIL, {after} differs from {before}: {len(differ)} pins ({" ".join(differ[:10])})'
              + ('' if rest_before == rest_after else ', and the text outside the pins'))
        sys.exit(1)
    print(f'Abstract: PASS, {after}: {len(pins_after)} pins, each the same as in {before}'
          + (', in another order' if order else ', in the same order'))


if __name__ == '__main__':
    main()
