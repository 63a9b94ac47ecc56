#!/usr/bin/env python3
# Test fault: the power of a sign-off run scaled up

import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scale_power.py REPORT FACTOR")
path, factor = sys.argv[1], float(sys.argv[2])
report = json.load(open(path))
if "power_mw" not in report.get("figures", {}):
    sys.exit(f"scale_power: {path} gives no power_mw")

# Scale the run's power figure
before = report["figures"]["power_mw"]
report["figures"]["power_mw"] = before * factor
with open(path + ".new", "w") as out:
    json.dump(report, out, indent=1)
os.replace(path + ".new", path)
print(f"scale_power: power_mw {before:.2f} raised to {before * factor:.2f} in {path}")
