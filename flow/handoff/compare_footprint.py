#!/usr/bin/env python3
"""Footprint of one release against another: outline and pins, from LEF abstracts or DEF files."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"compare_footprint: {message}")
    sys.exit(1)


def read_lef(path):
    """Return (width, height, {pin: [(layer, x0, y0, x1, y1)]}) of the one macro in a LEF abstract."""
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                fail(f"{path}:{number}: cannot read the SIZE line")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if layer is None or len(values) != 4:
                fail(f"{path}:{number}: cannot read the RECT line of {pin}")
            pins[pin].append((layer, *map(float, values)))
    if size is None:
        fail(f"{path} has no SIZE")
    if not pins:
        fail(f"{path} has no pins")
    return size[0], size[1], pins


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


def read_def(path):
    """Return (width, height, {pin: [(layer, x0, y0, x1, y1)]}) from a DEF's DIEAREA and PINS."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks its UNITS, a rectangular DIEAREA or the PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for entry in section.group(2).split(";")[:-1]:
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = re.match(r"- (\S+) ", entry)
        if not name:
            fail(f"{path}: cannot read the pin entry '{entry[:60]}'")
        # each PORT has its shapes relative to its placement point
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not rects:
                fail(f"{path}: pin {name.group(1)} has no shapes")
            origin_x, origin_y, orientation = (0, 0, "N") if not place else \
                (int(place.group(1)), int(place.group(2)), place.group(3))
            if orientation not in ORIENTATIONS:
                fail(f"{path}: pin {name.group(1)} has orientation {orientation}, which this comparison does not handle")
            turn = ORIENTATIONS[orientation]
            for layer, *corners in rects:
                ax, ay = turn(int(corners[0]), int(corners[1]))
                bx, by = turn(int(corners[2]), int(corners[3]))
                shapes.append((layer, (origin_x + min(ax, bx)) / scale, (origin_y + min(ay, by)) / scale,
                               (origin_x + max(ax, bx)) / scale, (origin_y + max(ay, by)) / scale))
        pins[name.group(1)] = shapes
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)} and {len(pins)} were read")
    return (x1 - x0) / scale, (y1 - y0) / scale, pins


def read(path):
    if not path.is_file():
        fail(f"{path} not found")
    if path.suffix == ".lef":
        return read_lef(path)
    if path.suffix == ".def":
        return read_def(path)
    fail(f"{path} is neither a .lef nor a .def file")


def edge(shape, width, height):
    """The die edge that a pin shape touches, or 'inside'."""
    _, x0, y0, x1, y1 = shape
    tolerance = 0.001
    if x0 <= tolerance:
        return "west"
    if x1 >= width - tolerance:
        return "east"
    if y0 <= tolerance:
        return "south"
    if y1 >= height - tolerance:
        return "north"
    return "inside"


def span(shapes, width, height):
    """Where a group's pins lie along their edge: x on the north and south edges, y on the others."""
    edges = {edge(shape, width, height) for shape in shapes}
    if len(edges) != 1 or edges == {"inside"}:
        return "-"
    if edges & {"north", "south"}:
        low, high = min(shape[1] for shape in shapes), max(shape[3] for shape in shapes)
        axis = "x"
    else:
        low, high = min(shape[2] for shape in shapes), max(shape[4] for shape in shapes)
        axis = "y"
    return f"{axis} {low:.3f}-{high:.3f}"


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_order(name):
    """Sort key: the bus name, then the bit as a number."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--table", type=Path, help="also write the report to this file")
    parser.add_argument("--moves", type=Path, help="write every moved pin, old and new, to this CSV file")
    arguments = parser.parse_args()

    old_width, old_height, old_pins = read(arguments.old)
    new_width, new_height, new_pins = read(arguments.new)
    lines = [f"Footprint of {arguments.new} against {arguments.old}"]

    # compare the outlines
    same_outline = abs(old_width - new_width) < 0.0005 and abs(old_height - new_height) < 0.0005
    lines.append(f"Outline: {old_width:.3f} x {old_height:.3f} um against {new_width:.3f} x {new_height:.3f} um, "
                 f"{'the same' if same_outline else 'changed'}")

    # compare the pin names
    only_old = sorted(set(old_pins) - set(new_pins))
    only_new = sorted(set(new_pins) - set(old_pins))
    lines.append(f"Pins: {len(old_pins)} against {len(new_pins)}, {len(only_old)} only in the old, "
                 f"{len(only_new)} only in the new")
    for name in only_old[:10]:
        lines.append(f"  only in the old: {name}")
    for name in only_new[:10]:
        lines.append(f"  only in the new: {name}")

    # compare each common pin's layers, edge and place by group
    rows = defaultdict(lambda: {"pins": 0, "layer": 0, "edge": 0, "moved": 0, "largest": 0.0,
                                "old": [], "new": []})
    for name in sorted(set(old_pins) & set(new_pins)):
        old_shapes, new_shapes = sorted(old_pins[name]), sorted(new_pins[name])
        row = rows[group(name)]
        row["pins"] += 1
        row["old"].extend(old_shapes)
        row["new"].extend(new_shapes)
        if sorted({shape[0] for shape in old_shapes}) != sorted({shape[0] for shape in new_shapes}):
            row["layer"] += 1
        if {edge(shape, old_width, old_height) for shape in old_shapes} != \
                {edge(shape, new_width, new_height) for shape in new_shapes}:
            row["edge"] += 1
        if old_shapes != new_shapes:
            row["moved"] += 1
            if len(old_shapes) == len(new_shapes):
                move = max(max(abs(a - b) for a, b in zip(old[1:], new[1:]))
                           for old, new in zip(old_shapes, new_shapes))
                row["largest"] = max(row["largest"], move)
            else:
                row["largest"] = float("inf")

    lines.append("")
    lines.append(f"{'Group':<16} {'Pins':>5} {'Layer':>6} {'Edge':>5} {'Moved':>6} {'Largest move':>13}  "
                 f"{'Old span (um)':<19} {'New span (um)':<19}")
    for name, row in sorted(rows.items()):
        largest = "shapes" if row["largest"] == float("inf") else f"{row['largest']:.3f} um"
        lines.append(f"{name:<16} {row['pins']:>5} {row['layer']:>6} {row['edge']:>5} {row['moved']:>6} {largest:>13}  "
                     f"{span(row['old'], old_width, old_height):<19} {span(row['new'], new_width, new_height):<19}")
    lines.append("")

    # sum up
    layers = sum(row["layer"] for row in rows.values())
    edges = sum(row["edge"] for row in rows.values())
    moved = sum(row["moved"] for row in rows.values())
    if same_outline and not only_old and not only_new and not moved:
        lines.append("Footprint: the same outline and every pin in the same place")
    else:
        lines.append(f"Footprint: {'the same' if same_outline else 'a new'} outline, "
                     f"{len(only_old) + len(only_new)} pins added or removed, {layers} on another layer, "
                     f"{edges} on another edge, {moved} moved")
    report = "\n".join(lines)
    print(report)
    if arguments.table:
        arguments.table.write_text(report + "\n")

    # list every moved pin by the centre of its first shape
    if arguments.moves:
        def centre(shape):
            return (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2
        rows = ["pin,old_layer,old_edge,old_x,old_y,new_layer,new_edge,new_x,new_y,distance"]
        for name in sorted(set(old_pins) & set(new_pins), key=pin_order):
            old_shape, new_shape = sorted(old_pins[name])[0], sorted(new_pins[name])[0]
            if sorted(old_pins[name]) == sorted(new_pins[name]):
                continue
            (old_x, old_y), (new_x, new_y) = centre(old_shape), centre(new_shape)
            distance = abs(new_x - old_x) + abs(new_y - old_y)
            rows.append(f"{name},{old_shape[0]},{edge(old_shape, old_width, old_height)},{old_x:.3f},{old_y:.3f},"
                        f"{new_shape[0]},{edge(new_shape, new_width, new_height)},{new_x:.3f},{new_y:.3f},{distance:.3f}")
        arguments.moves.write_text("\n".join(rows) + "\n")
        print(f"Moved pins: {len(rows) - 1} written to {arguments.moves}")


if __name__ == "__main__":
    main()
