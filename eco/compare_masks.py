#!/usr/bin/env python3
# Mask layers whose shapes differ between two streams of one design
#
# Both streams are read with KLayout, and every cell that either holds is compared layer by layer: the
# shapes of a cell's own layer (not of its children) are merged and XORed against the other stream's,
# and the cells' instances are compared by master and placement. A layer whose XOR leaves any area in
# any cell has changed; the table names it by the layer properties of the kit's layer file. The script
# fails when a stream can't be read.

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """Map 'layer/datatype' to a name from the kit's layer properties file."""
    names = {}
    text = open(path).read()
    for match in re.finditer(r'<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>', text):
        names[f'{match.group(1)}/{match.group(2)}'] = match.group(3)
    return names


def cell_instances(cell, layout):
    """Masters and placements of a cell's instances."""
    found = []
    for instance in cell.each_inst():
        found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--layers', required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument('--out', required=True, help='the table of layers')
    arguments = parser.parse_args()
    names = layer_names(arguments.layers)
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:
            sys.exit(f'Masks: FAIL: cannot read {path}: {error}')
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        sys.exit(f'Masks: FAIL: the streams have database units {before.dbu} and {after.dbu}')

    # Every layer of either stream
    keys = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys[f'{info.layer}/{info.datatype}'] = (info.layer, info.datatype)

    def index_of(layout, key):
        layer, datatype = keys[key]
        found = layout.find_layer(layer, datatype)
        return found

    cell_names = sorted(set(cell.name for cell in before.each_cell()) | set(cell.name for cell in after.each_cell()))
    changed = {}
    placement = []
    vias = []
    for name in cell_names:
        first = before.cell(name)
        second = after.cell(name)
        if first is None or second is None:
            placement.append(f'cell {name} is only in the {"second" if first is None else "first"} stream')
            continue
        old = cell_instances(first, before)
        new = cell_instances(second, after)
        if old != new:
            from collections import Counter
            difference = (Counter(old) - Counter(new)) + (Counter(new) - Counter(old))
            masters = Counter(master for master, _, _ in difference.elements())
            for master, count in sorted(masters.items()):
                child = before.cell(master) or after.cell(master)
                layout = before if before.cell(master) else after
                layers = sorted(set(f'{layout.get_info(index).layer}/{layout.get_info(index).datatype}'
                                    for index in layout.layer_indexes()
                                    if not child.bbox_per_layer(index).empty()))
                held = [key for key in layers if key in keys]
                if len(layers) <= 3 and child.child_cells() == 0:
                    # A via: its cut and both metals change where it is added or taken away
                    for key in held:
                        entry = changed.setdefault(key, [0, 0.0, []])
                        entry[0] += count
                        if name not in entry[2]:
                            entry[2].append(name)
                    vias.append(f'{count} instances of {master} ({" ".join(names.get(key, key) for key in held)}) in {name}')
                else:
                    placement.append(f'cell {name}: {count} instances of {master} added, removed or moved')
        for key in keys:
            regions = []
            for layout, cell in ((before, first), (after, second)):
                index = index_of(layout, key)
                region = db.Region()
                if index is not None:
                    region.insert(cell.shapes(index))
                regions.append(region)
            if regions[0].count() == 0 and regions[1].count() == 0:
                continue
            difference = (regions[0] ^ regions[1]).merged()
            if not difference.is_empty():
                area = difference.area() * before.dbu * before.dbu
                entry = changed.setdefault(key, [0, 0.0, []])
                entry[0] += difference.count()
                entry[1] += area
                if name not in entry[2]:
                    entry[2].append(name)

    with open(arguments.out, 'w') as handle:
        handle.write(f'# Mask layers that differ between {arguments.before} and {arguments.after}, '
                     f'written by eco/compare_masks.py\n')
        handle.write('layer,name,polygons,area_um2,cells\n')
        for key in sorted(changed, key=lambda value: tuple(int(part) for part in value.split('/'))):
            count, area, cells = changed[key]
            handle.write(f'{key},{names.get(key, "")},{count},{area:.4f},{" ".join(cells[:5])}\n')
        for line in vias:
            handle.write(f'# vias: {line}\n')
        for line in placement:
            handle.write(f'# {line}\n')
    for key in sorted(changed, key=lambda value: tuple(int(part) for part in value.split('/'))):
        count, area, cells = changed[key]
        print(f'Masks: {key} {names.get(key, "")}: {count} polygons, {area:.4f} um2 differ, in {" ".join(cells[:5])}')
    for line in vias:
        print(f'Masks: vias: {line}')
    for line in placement:
        print(f'Masks: {line}')
    print(f'Masks: {len(changed)} of {len(keys)} layers differ; {len(placement)} differences in placed cells')


if __name__ == '__main__':
    main()
