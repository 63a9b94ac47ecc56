"""Which windows of the die the sign-off drc draws have reached.

The sign-off drc of a large block runs its deck on a sample of the die's windows and keeps the
layout of each drawn window as drc/windowN.gds in its output folder. This script finds the window
that each of those files holds, and counts how many of the die's windows a set of draws reached,
apart for the windows that lie wholly inside a partition (which the partition's own drc also draws)
and for the rest. It judges nothing: it records coverage for runs/.

    $PYTHON_EXE flow/drc_windows.py [--def TOP.def --partition salu_unit] DRC_FOLDER...

Each window is taken as an equal share of the die in a grid of columns and lines of at most 10 um,
and a file holds the shapes that touch its window enlarged by 0.6 um. A file in which fewer than 95%
of the shapes touch one such window, or two windows tie, is an error.
"""
import argparse
import collections
import glob
import math
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6     # the draw's margin around each window
EPSILON = 1e-6
DIE_LAYER = 235


def die_and_window(path):
    """(die box, column and line of the window) of one window file."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == DIE_LAYER and not top.shapes(index).is_empty():
            die = top.dbbox_per_layer(index)
    if die is None:
        sys.exit(f"drc_windows: {path} has no die outline on layer {DIE_LAYER}")
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (die.width(), die.height()))
    width, height = die.width() / columns, die.height() / lines
    # The draw writes each shape that touches the window enlarged by its margin, and a tap. So the
    # window is the one whose enlarged box every shape, or nearly every one, touches.
    touched = collections.Counter()
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == DIE_LAYER:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            shapes += 1
            first = max(0, math.ceil((box.left - die.left - MARGIN_UM) / width - 1 - EPSILON))
            last = min(columns - 1, math.floor((box.right - die.left + MARGIN_UM) / width + EPSILON))
            low = max(0, math.ceil((box.bottom - die.bottom - MARGIN_UM) / height - 1 - EPSILON))
            high = min(lines - 1, math.floor((box.top - die.bottom + MARGIN_UM) / height + EPSILON))
            for column in range(first, last + 1):
                for line in range(low, high + 1):
                    touched[(column, line)] += 1
    if not shapes:
        sys.exit(f"drc_windows: {path} holds no shapes")
    ranked = touched.most_common(2)
    window, best = ranked[0]
    runner_up = ranked[1][1] if len(ranked) > 1 else 0
    if best < 0.95 * shapes or runner_up >= best:
        sys.exit(f"drc_windows: {path} is not one window's shapes (best {window} touched by {best} of "
                 f"{shapes} shapes, next by {runner_up})")
    return die, window


def partition_boxes(def_path, master):
    """Boxes of each placed copy of a partition, in um, from a DEF (north or flipped-south only)."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.findall(rf"- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text)
    if not placed:
        sys.exit(f"drc_windows: no placed {master} in {def_path}")
    return [(name, float(x) / units, float(y) / units, orient) for name, x, y, orient in placed]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a draw")
    parser.add_argument("--def", dest="def_path", help="the top's DEF, to tell partition interiors apart")
    parser.add_argument("--partition", help="the partition's master name")
    parser.add_argument("--partition-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()
    boxes = []
    if arguments.def_path:
        if not (arguments.partition and arguments.partition_size):
            sys.exit("drc_windows: --def needs --partition and --partition-size")
        width, height = arguments.partition_size
        for name, x, y, orient in partition_boxes(arguments.def_path, arguments.partition):
            if orient not in ("N", "S", "FN", "FS"):
                sys.exit(f"drc_windows: {name} has orientation {orient}, which this count does not handle")
            boxes.append((x, y, x + width, y + height))
    seen = set()
    die = None
    for folder in arguments.folders:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window files in {folder}")
        windows = set()
        for path in files:
            die, window = die_and_window(path)
            windows.add(window)
        if len(windows) != len(files):
            sys.exit(f"drc_windows: {folder} has {len(files)} files for {len(windows)} windows")
        seen |= windows
        print(f"{folder}: {len(windows)} windows, {len(seen)} drawn so far")
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (die.width(), die.height()))
    width, height = die.width() / columns, die.height() / lines

    def interior(window):
        left, bottom = die.left + window[0] * width, die.bottom + window[1] * height
        return any(x0 <= left and left + width <= x1 and y0 <= bottom and bottom + height <= y1
                   for x0, y0, x1, y1 in boxes)

    every = {(column, line) for column in range(columns) for line in range(lines)}
    inside = {window for window in every if interior(window)}
    rest = every - inside
    print(f"Drawn: {len(seen)} of the die's {len(every)} windows ({columns} x {lines} of "
          f"{width:.3f} x {height:.3f} um)")
    if boxes:
        print(f"Drawn inside partitions: {len(seen & inside)} of {len(inside)}; elsewhere: "
              f"{len(seen & rest)} of {len(rest)}")
    undrawn = sorted(rest - seen)
    print(f"Undrawn outside partitions ({len(undrawn)}), column,line from the south-west: "
          + " ".join(f"{column},{line}" for column, line in undrawn))


if __name__ == "__main__":
    main()
