#!/usr/bin/env python3
# Clock slew judge

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Judge the clock slew reports of one level against a limit.")
parser.add_argument("--limit", type=float, required=True, help="largest slew allowed at a pin of the tree, ps")
parser.add_argument("--level", required=True, help="name printed in the summary")
parser.add_argument("reports", nargs="+", help="one report per mode and corner, named MODE_CORNER.rpt")
arguments = parser.parse_args()

HEADER = re.compile(r"# Clock slew of (\S+), mode (\S+), corner (\S+), ps")
LINE = re.compile(r"(\S+) (port|partition|buffer|gate|mux|logic|register|macro) (none|-?\d+\.\d+) (none|-?\d+\.\d+)")
TRAILER = re.compile(r"# End of report, (\d+) pins")

errors = []
over = []
worst = None
total = 0

# Read each report, refusing anything that does not parse
for path in arguments.reports:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.append(f"{path}: cannot be read ({error.strerror})")
        continue
    if not lines:
        errors.append(f"{path}: empty report")
        continue
    header = HEADER.fullmatch(lines[0])
    trailer = TRAILER.fullmatch(lines[-1])
    if not header:
        errors.append(f"{path}: line 1 is not a report header")
        continue
    if not trailer:
        errors.append(f"{path}: no end line, the report is cut short")
        continue
    design, mode, corner = header.groups()
    body = lines[1:-1]
    if not body:
        errors.append(f"{path}: empty report, no pin of the tree")
        continue
    if int(trailer.group(1)) != len(body):
        errors.append(f"{path}: {len(body)} pin lines, the end line counts {trailer.group(1)}")
    report_worst = None
    report_over = 0
    for number, line in enumerate(body, start=2):
        match = LINE.fullmatch(line)
        if not match:
            errors.append(f"{path}: line {number} not parsed: {line[:80]}")
            continue
        pin, kind, rise, fall = match.groups()
        if "none" in (rise, fall):
            errors.append(f"{path}: line {number}, no slew at {pin} ({kind})")
            continue
        slew = max(float(rise), float(fall))
        if report_worst is None or slew > report_worst[0]:
            report_worst = (slew, pin, kind)
        if slew > arguments.limit:
            over.append((slew, pin, kind, mode, corner))
            report_over += 1
    total += len(body)
    if report_worst:
        slew, pin, kind = report_worst
        print(f"Clock slew: {mode} at {corner}, {len(body)} pins, worst {slew:.1f} ps at {pin} ({kind}), "
              f"{report_over} over {arguments.limit:g} ps")
        if worst is None or slew > worst[0]:
            worst = (slew, pin, kind, mode, corner)

# Judge
for error in errors:
    print(f"Clock slew: cannot judge, {error}")
for slew, pin, kind, mode, corner in sorted(over, reverse=True)[:10]:
    print(f"Clock slew: {slew:.1f} ps at {pin} ({kind}), {mode} at {corner}")
if errors:
    print(f"Clock slew: FAIL, {arguments.level} could not be judged ({len(errors)} errors)")
    sys.exit(1)
if over:
    slew, pin, kind, mode, corner = max(over)
    print(f"Clock slew: FAIL, {arguments.level} has {len(over)} clock pins over {arguments.limit:g} ps, "
          f"worst {slew:.1f} ps at {pin} in {mode} at {corner}")
    sys.exit(1)
slew, pin, kind, mode, corner = worst
print(f"Clock slew: PASS, {arguments.level}, {total} pins in {len(arguments.reports)} reports, worst {slew:.1f} ps "
      f"at {pin} in {mode} at {corner}, limit {arguments.limit:g} ps")
