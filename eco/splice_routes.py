#!/usr/bin/env python3
# Splice the changed nets' new wires into the patched DEF
#
# The prepared DEF holds the ECO's connections with the nets to route unrouted; the routed DEF of the
# scratch session holds their new wires. Each routed net's entry is replaced by the routed one, whose
# connections must be the same, and each extension's wires are added to the wires of the net that it
# extends. Everything else is kept byte for byte.

import re
import sys


def net_entries(text):
    """Return {name: (start, end)} of each entry in the NETS section."""
    start = re.search(r'^NETS \d+ ;', text, re.M)
    end = text.index('\nEND NETS', start.end())
    entries = {}
    for match in re.finditer(r'^\s*- (\S+) .*?;\s*$', text[start.end():end], re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end())
    return entries


def connections(entry):
    """The (instance, pin) pairs of a net entry."""
    head = entry.split('+')[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def statements(entry):
    """The set of routing statements of a net entry."""
    if '+ ROUTED' not in entry:
        return set()
    routing = entry.split('+ ROUTED', 1)[1].rstrip().rstrip(';')
    return set(part.strip() for part in re.split(r'\n\s*NEW ', routing))


def main():
    patched_path, routed_path, nets_path, extend_path, out_path = sys.argv[1:6]
    moving = [line.strip() for line in open(sys.argv[6]) if line.strip()] if len(sys.argv) > 6 else []
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    changed = [line.strip() for line in open(nets_path) if line.strip()]
    extensions = [line.split() for line in open(extend_path) if line.strip()]
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    pieces = []
    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f'Splice: FAIL: net {name} is missing from a DEF')
        old = patched[slice(*patched_entries[name])]
        new = routed[slice(*routed_entries[name])]
        if connections(old) != connections(new):
            sys.exit(f'Splice: FAIL: net {name} has other connections in the routed DEF')
        if '+ ROUTED' not in new:
            sys.exit(f'Splice: FAIL: net {name} has no wires in the routed DEF')
        layers = sorted(set(re.findall(r'\b(M\d|VIA\d\d)', new)))
        print(f'Splice: {name}: {" ".join(layers)}')
        pieces.append((patched_entries[name], new))
    for number, fields in enumerate(extensions):
        name = fields[0]
        extension = f'eco2_extension_{number}'
        if name not in patched_entries or extension not in routed_entries:
            sys.exit(f'Splice: FAIL: net {name} or its extension is missing from a DEF')
        old = patched[slice(*patched_entries[name])]
        new = routed[slice(*routed_entries[extension])]
        if '+ ROUTED' not in old or '+ ROUTED' not in new:
            sys.exit(f'Splice: FAIL: net {name} or its extension has no wires')
        pins = set(f'{instance}/{pin}' for instance, pin in connections(new))
        if pins != set(fields[1:]):
            sys.exit(f'Splice: FAIL: extension of {name} has other connections in the routed DEF')
        added = new.split('+ ROUTED', 1)[1].rstrip().rstrip(';').rstrip()
        layers = sorted(set(re.findall(r'\b(M\d|VIA\d\d)', added)))
        print(f'Splice: {name} extended: {" ".join(layers)}')
        pieces.append((patched_entries[name], old.rstrip().rstrip(';').rstrip() + '\n      NEW ' + added + ' ;'))
    # Take the nearby nets that the router moved
    moved = []
    for name in moving:
        old = patched[slice(*patched_entries[name])]
        new = routed[slice(*routed_entries[name])]
        if connections(old) != connections(new):
            sys.exit(f'Splice: FAIL: net {name} has other connections in the routed DEF')
        if statements(old) == statements(new):
            continue
        layers = sorted(set(re.findall(r'\b(M\d|VIA\d\d)', new)))
        moved.append(name)
        pieces.append((patched_entries[name], new))
    print(f'Splice: {len(moved)} nearby nets moved by the router'
          + (f': {" ".join(moved)}' if moved else ''))
    text = patched
    for (start, end), new in sorted(pieces, reverse=True):
        text = text[:start] + new + text[end:]
    with open(out_path, 'w') as handle:
        handle.write(text)
    print(f'Splice: PASS, {len(pieces)} nets')
    with open(out_path + '.moved', 'w') as handle:
        handle.write(''.join(f'{name}\n' for name in moved))


if __name__ == '__main__':
    main()
