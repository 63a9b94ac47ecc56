#!/usr/bin/env python3
# Pin-plan tables of the specification

import argparse
import csv
import io
import sys

COLUMNS = ["group", "edge", "layer", "first", "pitch", "last", "width", "depth", "pins"]
NUMBERS = ["first", "pitch", "last", "width", "depth"]


def fail(message):
    print(f"Pin-plan tables: FAIL, {message}")
    sys.exit(1)


def table_text(plan_path):
    try:
        with open(plan_path, newline="") as plan:
            lines = plan.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {plan_path}: {error}")

    # Take the comment marker off the header line
    if not lines or not lines[0].startswith("#"):
        fail(f"{plan_path}: first line is not the '#' header")
    header = lines[0].lstrip("#").strip()
    if header.split(",") != COLUMNS:
        fail(f"{plan_path}: header '{header}' is not {','.join(COLUMNS)}")

    # Check every group row before it is copied
    rows = lines[1:]
    if not rows:
        fail(f"{plan_path}: no group rows")
    for number, row in enumerate(csv.reader(io.StringIO("\n".join(rows) + "\n")), start=2):
        if len(row) != len(COLUMNS):
            fail(f"{plan_path} line {number}: {len(row)} fields, expected {len(COLUMNS)}")
        fields = dict(zip(COLUMNS, row))
        if not fields["group"] or not fields["pins"]:
            fail(f"{plan_path} line {number}: empty group or pins")
        for name in NUMBERS:
            try:
                float(fields[name])
            except ValueError:
                fail(f"{plan_path} line {number}: {name} '{fields[name]}' is not a number")

    return "\n".join([header] + rows) + "\n"


parser = argparse.ArgumentParser(description="Write the flow's pin plans as tables with a plain header line.")
parser.add_argument("--check", action="store_true", help="compare the tables with the plans and write nothing")
parser.add_argument("pairs", nargs="+", metavar="PLAN TABLE")
arguments = parser.parse_args()
if len(arguments.pairs) % 2:
    fail("arguments must be pairs of PLAN TABLE")

differing = 0
for plan_path, table_path in zip(arguments.pairs[0::2], arguments.pairs[1::2]):
    text = table_text(plan_path)

    # Write the table, or compare it line by line with the committed copy
    if not arguments.check:
        with open(table_path, "w", newline="") as table:
            table.write(text)
        print(f"Pin-plan tables: wrote {table_path} from {plan_path}")
        continue
    try:
        with open(table_path, newline="") as table:
            committed = table.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {table_path}: {error}")
    if committed == text:
        print(f"Pin-plan tables: {table_path} matches {plan_path}")
        continue
    differing += 1
    expected, found = text.splitlines(), committed.splitlines()
    line = next((index for index, pair in enumerate(zip(expected, found)) if pair[0] != pair[1]),
                min(len(expected), len(found)))
    print(f"Pin-plan tables: {table_path} differs from {plan_path} at line {line + 1}")

if differing:
    fail(f"{differing} table(s) differ; run make pin-plan-tables")
if arguments.check:
    print("Pin-plan tables: PASS")
