#!/usr/bin/env python3
"""Stage Liberty against flat timing, from the port figures of both sides."""

import argparse
import sys
from pathlib import Path

KINDS = {
    "setup": ("input setup", max),
    "hold": ("input hold", max),
    "latest": ("clock to output, late", max),
    "earliest": ("clock to output, early", min),
}


def read_figures(path):
    """Return {(group, kind): {port: value or None}} from one figures file."""
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in KINDS:
            raise ValueError(f"{path}:{number}: not a figure line: {line!r}")
        group, kind, port, value = fields
        figures.setdefault((group, kind), {})[port] = float(value) if value else None
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of figures_SIDE_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps that a difference may reach unflagged")
    parser.add_argument("--table", type=Path, help="file to write the table to")
    args = parser.parse_args()

    failures = []
    rows = []
    for corner in args.corners:
        sides = {}
        for side in ("flat", "model"):
            path = args.folder / f"figures_{side}_{corner}.tsv"
            try:
                sides[side] = read_figures(path)
            except (OSError, ValueError) as error:
                failures.append(f"{corner}: {error}")
        if len(sides) < 2:
            continue
        for key in sorted(sides["flat"].keys() | sides["model"].keys(), key=lambda k: (k[0], list(KINDS).index(k[1]))):
            group, kind = key
            label, worst = KINDS[kind]
            flat = sides["flat"].get(key, {})
            model = sides["model"].get(key, {})
            one_sided = sorted(port for port in flat.keys() | model.keys()
                               if (flat.get(port) is None) != (model.get(port) is None))
            if one_sided:
                failures.append(f"{corner} {group} {kind}: figure on one side only at {', '.join(one_sided[:5])}"
                                + (f" and {len(one_sided) - 5} more" if len(one_sided) > 5 else ""))
            both = [port for port in flat if flat[port] is not None and model.get(port) is not None]
            if not both:
                failures.append(f"{corner} {group} {kind}: no figure on both sides")
                continue
            flat_worst = worst(flat[port] for port in both)
            model_worst = worst(model[port] for port in both)
            largest = max(both, key=lambda port: abs(model[port] - flat[port]))
            # Adding 0.0 turns a rounded -0.0 into 0.0
            difference = round(model_worst - flat_worst, 1) + 0.0
            port_difference = round(model[largest] - flat[largest], 1) + 0.0
            row = (corner, group, label, flat_worst, model_worst, difference, port_difference, largest, len(both))
            rows.append(row)
            flag = "  over tolerance" if abs(row[6]) > args.tolerance else ""
            print(f"Stage Liberty: {corner} {group} {label}: flat {flat_worst:.1f} ps, view {model_worst:.1f} ps, "
                  f"worst differs by {row[5]:+.1f} ps, largest port difference {row[6]:+.1f} ps at {largest} "
                  f"({len(both)} ports){flag}")

    if rows:
        header = ("Corner", "Group", "Figure", "Flat", "View", "Difference", "Largest at a port", "Port", "Ports")
        lines = [header] + [(corner, group, label, f"{flat:.1f}", f"{model:.1f}", f"{difference:+.1f}",
                             f"{largest:+.1f}", port, str(count))
                            for corner, group, label, flat, model, difference, largest, port, count in rows]
        widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        table += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines[1:]]
        table.append(rule)
        text = "\n".join(table) + "\n"
        print(text, end="")
        if args.table:
            args.table.write_text(text)

    over = sum(1 for row in rows if abs(row[6]) > args.tolerance)
    for failure in failures:
        print(f"Stage Liberty: FAIL, {failure}")
    if failures:
        return 1
    print(f"Stage Liberty: {len(rows)} figures compared, {over} differ at a port by more than {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
