#!/usr/bin/env python3
# Decide how each changed net of an ECO gets its wires
#
# A changed net whose wires lie only on the open layers, and every new net, is routed again from
# scratch: its wires are taken off here. A net with wires on a held layer keeps them. Where it lost pins,
# the wires that led to them are pruned: the wire is cut into its segments, vias and patches, and any
# piece that touches no kept pin and joins no more than one other piece is removed, again and again, so
# that each branch is pruned back to where it leaves the rest. Pieces on held layers stay, even where
# the branch below them is gone. Where it gained pins, they are listed
# with the kept pin nearest to them, from which the router extends the net. The script fails when a kept
# pin is cut off, when a remaining piece still touches a lost pin, or when a pruned piece lies on a held
# layer.

import argparse
import re
import sys


def read_lef(path, scale):
    """Layer widths and via shapes of the technology LEF, in DEF units."""
    text = open(path).read()
    widths = {}
    for match in re.finditer(r'^LAYER (\S+)\s*\n(.*?)^END \1', text, re.M | re.S):
        width = re.search(r'^\s*WIDTH ([\d.]+)', match.group(2), re.M)
        if 'TYPE ROUTING' in match.group(2) and width:
            widths[match.group(1)] = round(float(width.group(1)) * scale)
    vias = {}
    for match in re.finditer(r'^VIA (\S+).*?\n(.*?)^END \1', text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            line = line.strip()
            if line.startswith('LAYER'):
                layer = line.split()[1]
            elif line.startswith('RECT'):
                x1, y1, x2, y2 = (round(float(value) * scale) for value in line.split()[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        vias[match.group(1)] = shapes
    return widths, vias


def net_entries(text):
    """Return {name: (start, end)} of each entry in the NETS section."""
    start = re.search(r'^NETS \d+ ;', text, re.M)
    end = text.index('\nEND NETS', start.end())
    entries = {}
    for match in re.finditer(r'^\s*- (\S+) .*?;\s*$', text[start.end():end], re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end())
    return entries


def pieces(entry, widths, vias):
    """Split a net entry into its header and its pieces: (statement, kind, [(layer, rect)])."""
    head, routing = entry.split('+ ROUTED', 1)
    routing = routing.rstrip().rstrip(';').rstrip()
    statements = [part.strip() for part in re.split(r'\n\s*NEW ', routing)]
    result = []
    for statement in statements:
        match = re.match(r'(\S+)( TAPER)? \( (-?\d+) (-?\d+) \)\s*(.*)$', statement)
        if not match:
            raise SystemExit(f'Prune: FAIL: unread statement: {statement}')
        layer, x, y, rest = match.group(1), int(match.group(3)), int(match.group(4)), match.group(5).strip()
        half = widths[layer] // 2 if layer in widths else None
        point = re.match(r'\( (\*|-?\d+) (\*|-?\d+) \)$', rest)
        rect = re.match(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$', rest)
        if point:
            x2 = x if point.group(1) == '*' else int(point.group(1))
            y2 = y if point.group(2) == '*' else int(point.group(2))
            if half is None:
                raise SystemExit(f'Prune: FAIL: no width for {layer}')
            shape = (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
            result.append((statement, 'segment', [(layer, shape)]))
        elif rect:
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            result.append((statement, 'patch', [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))]))
        elif re.match(r'\S+$', rest) and rest in vias:
            shapes = [(via_layer, (x + x1, y + y1, x + x2, y + y2)) for via_layer, x1, y1, x2, y2 in vias[rest]]
            result.append((statement, 'via', shapes))
        else:
            raise SystemExit(f'Prune: FAIL: unread statement: {statement}')
    return head, result


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def metal(layer):
    return layer.startswith('M')


def prune(name, head, items, kept, lost, held, loops=False):
    """Remove the pieces that lead only to lost pins; return the kept statements and the removed ones."""
    count = len(items)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if any(layer_a == layer_b and metal(layer_a) and touch(rect_a, rect_b)
                   for layer_a, rect_a in items[first][2] for layer_b, rect_b in items[second][2]):
                neighbours[first].add(second)
                neighbours[second].add(first)

    def on_pins(index, pins):
        return any(layer == pin[0] and touch(rect, pin[1:]) for layer, rect in items[index][2] for pin in pins)

    kept_boxes = [box for boxes in kept.values() for box in boxes]
    anchored = [on_pins(index, kept_boxes) for index in range(count)]
    alive = set(range(count))

    def on_held(index):
        return any(layer in held for layer, _ in items[index][2])

    def joined_without(piece, ends):
        """Whether the alive pieces in ends stay joined when piece is taken out."""
        ends = [end for end in ends if end in alive and items[end][1] != 'patch']
        if len(ends) < 2:
            return True
        reached = {ends[0]}
        todo = [ends[0]]
        while todo:
            index = todo.pop()
            for other in neighbours[index]:
                if other != piece and other in alive and items[other][1] != 'patch' and other not in reached:
                    reached.add(other)
                    todo.append(other)
        return all(end in reached for end in ends)

    # Take off dead ends, and the pieces on lost pins that the rest does not need to stay joined
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if items[index][1] == 'patch' or anchored[index] or on_held(index):
                continue
            degree = sum(1 for other in neighbours[index] if other in alive and items[other][1] != 'patch')
            if degree <= 1 or (on_pins(index, lost) and joined_without(index, neighbours[index])):
                alive.discard(index)
                changed = True

    # Take off what a lost branch leaves in a loop with a held via
    # A via down from a held layer can touch both the wire below it and the next via, so the branch's
    # last pieces each join two others and stay as an orphan stub. With loops set, the pieces of the
    # lost branch, which is everything reached from the lost pins without crossing a kept pin's piece
    # or a held piece, go one by one wherever the kept pins and the held pieces that reach them stay
    # joined without them.
    if loops:
        branch = set()
        todo = [index for index in range(count) if on_pins(index, lost)]
        while todo:
            index = todo.pop()
            if index in branch or anchored[index] or on_held(index):
                continue
            branch.add(index)
            todo.extend(neighbours[index])

        def component(start, without):
            reached = {start}
            todo = [start]
            while todo:
                index = todo.pop()
                for other in neighbours[index]:
                    if other != without and other in alive and other not in reached:
                        reached.add(other)
                        todo.append(other)
            return reached

        start = next((index for index in alive if anchored[index]), None)
        changed = start is not None
        while changed:
            changed = False
            terminals = [index for index in component(start, None) if anchored[index] or on_held(index)]
            for index in sorted(branch & alive):
                if items[index][1] == 'patch':
                    continue
                if all(terminal in component(start, index) for terminal in terminals):
                    alive.discard(index)
                    changed = True
                    break

    for index in sorted(alive):
        if items[index][1] == 'patch' and not any(other in alive and items[other][1] != 'patch'
                                                   for other in neighbours[index]):
            alive.discard(index)

    # Check what is left
    for index in alive:
        if on_pins(index, lost):
            raise SystemExit(f'Prune: FAIL: {name}: a kept piece still touches a lost pin: {items[index][0]}')
    reached = set()
    start = next((index for index in alive if anchored[index]), None)
    if start is None:
        raise SystemExit(f'Prune: FAIL: {name}: no kept pin is reached')
    todo = [start]
    while todo:
        index = todo.pop()
        if index in reached:
            continue
        reached.add(index)
        todo.extend(other for other in neighbours[index] if other in alive and other not in reached)
    for pin, boxes in kept.items():
        if not any(index in reached and on_pins(index, boxes) for index in alive):
            raise SystemExit(f'Prune: FAIL: {name}: kept pin {pin} is cut off')
    removed = [items[index] for index in range(count) if index not in alive]
    layers = sorted(set(layer for item in removed for layer, _ in item[2]))
    if any(layer in held for layer in layers):
        raise SystemExit(f'Prune: FAIL: {name}: pruning removes wires on held layers')
    stubs = [index for index in alive if on_held(index) and not index in reached]
    statements = [items[index][0] for index in range(count) if index in alive]
    print(f'Prune: {name}: {len(removed)} of {count} pieces removed, on {" ".join(layers) or "no layer"}'
          + (f', {len(stubs)} pieces on held layers left as a stub' if stubs else ''))
    return head.rstrip() + '\n      + ROUTED ' + '\n      NEW '.join(statements) + ' ;'


def strip(entry):
    """A net entry without its wires."""
    return entry.split('+ ROUTED', 1)[0].rstrip() + ' ;' if '+ ROUTED' in entry else entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--changes', required=True, help='lines: NET PIN kept|lost|gained LAYER X1 Y1 X2 Y2')
    parser.add_argument('--held', required=True, help='layers that must keep their wires')
    parser.add_argument('--out', required=True, help='the DEF with the wires taken off or pruned')
    parser.add_argument('--route', required=True, help='the nets to route again')
    parser.add_argument('--extend', required=True, help='lines: NET ANCHOR_PIN GAINED_PIN...')
    parser.add_argument('--loops', action='store_true', help='also prune what a lost branch leaves in a loop with a held via')
    arguments = parser.parse_args()
    text = open(arguments.def_path).read()
    scale = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    widths, vias = read_lef(arguments.lef, scale)
    held = set(arguments.held.split())
    changes = {}
    for line in open(arguments.changes):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if len(fields) != 8 or fields[2] not in ('kept', 'lost', 'gained'):
            raise SystemExit(f'Prepare: FAIL: unread change line: {line.strip()}')
        box = (fields[3],) + tuple(int(value) for value in fields[4:])
        changes.setdefault(fields[0], {'kept': [], 'lost': [], 'gained': []})[fields[2]].append((fields[1], box))
    entries = net_entries(text)
    replaced = []
    route = []
    extend = []
    for name in sorted(changes):
        sides = changes[name]
        if name not in entries:
            raise SystemExit(f'Prepare: FAIL: no net {name}')
        entry = text[slice(*entries[name])]
        if '+ ROUTED' not in entry:
            route.append(name)
            print(f'Prepare: {name}: new or unrouted, routed')
            continue
        head, items = pieces(entry, widths, vias)
        layers = set(layer for item in items for layer, _ in item[2])
        if not layers & held:
            replaced.append((entries[name], strip(entry)))
            route.append(name)
            print(f'Prepare: {name}: wires on {" ".join(sorted(layers))}, routed again')
            continue
        if not sides['kept']:
            raise SystemExit(f'Prepare: FAIL: {name} has wires on held layers and keeps no pin')
        if sides['lost']:
            kept = {}
            for pin, box in sides['kept']:
                kept.setdefault(pin, []).append(box)
            replaced.append((entries[name], prune(name, head, items, kept, [box for _, box in sides['lost']], held, arguments.loops)))
        if sides['gained']:
            centre = [sum(box[i] + box[i + 2] for _, box in sides['gained']) / (2 * len(sides['gained'])) for i in (1, 2)]
            anchor = min(sides['kept'], key=lambda pin: abs((pin[1][1] + pin[1][3]) / 2 - centre[0]) +
                         abs((pin[1][2] + pin[1][4]) / 2 - centre[1]))[0]
            sides['gained'] = [(pin, box) for pin, box in sides['gained']]
            gained = sorted(set(pin for pin, _ in sides['gained']))
            extend.append(' '.join([name, anchor] + gained))
            print(f'Prepare: {name}: keeps its wires on held layers, extended from {anchor} to '
                  f'{len(gained)} new pins')
    for (start, end), new in sorted(replaced, reverse=True):
        text = text[:start] + new + text[end:]
    open(arguments.out, 'w').write(text)
    open(arguments.route, 'w').write(''.join(f'{name}\n' for name in route))
    open(arguments.extend, 'w').write(''.join(f'{line}\n' for line in extend))
    print(f'Prepare: PASS, {len(route)} nets to route, {len(extend)} to extend, '
          f'{sum(1 for name in changes if changes[name]["lost"] and name not in route)} pruned')


if __name__ == '__main__':
    main()
