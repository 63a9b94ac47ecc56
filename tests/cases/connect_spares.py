#!/usr/bin/env python3
# Test layout: spare cells connected in a DEF as a metal-only ECO connects them

import os
import re
import sys

if len(sys.argv) not in (3, 5):
    sys.exit("usage: connect_spares.py DEF USED_LIST [CLUSTER CLUSTER]")
path, list_path = sys.argv[1:3]
text = open(path).read()
lines = text.split("\n")


# Split a section into its entries, each from its "- " line to the line before the next one
def section(name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"connect_spares: no {name} section in {path}")
    entries = []
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith("- ") or not entries:
            entries.append([])
        entries[-1].append(lines[index])
    return start, end, entries


# Find the clusters and the logic cells' masters
masters = {}
clusters = set()
for entry in section("COMPONENTS")[2]:
    match = re.match(r"\s*- (\S+) (\S+)", entry[0])
    if match:
        masters[match.group(1)] = match.group(2)
        cluster = re.match(r"spare_c(\d\d)_", match.group(1))
        if cluster:
            clusters.add(cluster.group(1))
if len(clusters) < 2:
    sys.exit(f"connect_spares: fewer than two spare clusters in {path}")
if len(sys.argv) == 5:
    first, second = (name.removeprefix("c").zfill(2) for name in sys.argv[3:5])
    if first not in clusters or second not in clusters or first == second:
        sys.exit(f"connect_spares: clusters c{first} and c{second} are not two clusters of {path}")
else:
    first, second = min(clusters), max(clusters)

# Read the nets with their pins
start, end, entries = section("NETS")
nets = {}
for position, entry in enumerate(entries):
    name = re.match(r"\s*- (\S+)", entry[0]).group(1)
    head = " ".join(line for line in entry if not re.match(r"\s*(\+ ROUTED|NEW )", line))
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])
    nets[name] = (position, pins)

# Choose logic nets to read
# Signal nets away from clocks, scan enables, ports, flops and spare ties, so that no check's trace changes.
sources = []
for name, (position, pins) in nets.items():
    if len(pins) < 2 or re.search(r"clk|clock|scan|spare_|rst|^eco", name):
        continue
    if any(instance == "PIN" or instance.startswith(("spare_", "clk", "clkbuf", "clkload"))
           or re.match(r"(SDF|DFF|ICG|DHL|DLL|TIE)", masters.get(instance, "")) for instance, _ in pins):
        continue
    sources.append(name)
    if len(sources) == 4:
        break
if len(sources) < 4:
    sys.exit(f"connect_spares: fewer than four logic nets to read in {path}")

# Choose a logic pin for a spare to drive
# Pin B of a NAND2 is never on a clock or scan path, which the checks trace through buffers only.
target = None
for name, (position, pins) in nets.items():
    if name in sources or re.search(r"clk|clock|scan|spare_|rst", name):
        continue
    for instance, pin in pins:
        if pin == "B" and masters.get(instance, "").startswith("NAND2") and not instance.startswith("spare_"):
            target = (instance, pin, name)
            break
    if target:
        break
if target is None:
    sys.exit(f"connect_spares: no NAND2 input to drive in {path}")

# Plan the connections
# In the first cluster a NAND2 feeds an inverter, the inverter a flop's D, and the flop's QN one input
# of an AOI22, whose other inputs stay tied but one. In the second an XOR2 drives the logic pin.
a = f"spare_c{first}"
b = f"spare_c{second}"
plan = [
    (f"{a}_nand2_0", "A", sources[0]), (f"{a}_nand2_0", "B", sources[1]), (f"{a}_nand2_0", "Y", "eco_test_0"),
    (f"{a}_inv_0", "A", "eco_test_0"), (f"{a}_inv_0", "Y", "eco_test_1"),
    (f"{a}_flop_0", "D", "eco_test_1"), (f"{a}_flop_0", "QN", "eco_test_2"),
    (f"{a}_aoi22_0", "A1", "eco_test_2"), (f"{a}_aoi22_0", "A2", sources[2]), (f"{a}_aoi22_0", "Y", "eco_test_3"),
    (f"{b}_xor2_0", "A", sources[0]), (f"{b}_xor2_0", "B", sources[3]), (f"{b}_xor2_0", "Y", "eco_test_4"),
]
for instance, _, _ in plan:
    if instance not in masters:
        sys.exit(f"connect_spares: no {instance} in {path}")
moves = [(instance, pin, f"spare_c{instance[7:9]}_low") for instance, pin, _ in plan if pin not in ("Y", "QN")]
moves.append(target[:2] + (target[2],))


# Take each moved pin off its old net
def connection(instance, pin):
    return re.compile(rf" ?\( {re.escape(instance)} {re.escape(pin)} \)")


for instance, pin, old in moves:
    position = nets[old][0]
    entry = entries[position]
    for index, line in enumerate(entry):
        if connection(instance, pin).search(line):
            entry[index] = connection(instance, pin).sub("", line, count=1)
            break
    else:
        sys.exit(f"connect_spares: {instance}/{pin} is not on {old} in {path}")

# Put each pin on its new net, and add the new nets
new_nets = {}
for instance, pin, net in plan + [(target[0], target[1], "eco_test_4")]:
    if net in nets:
        entry = entries[nets[net][0]]
        entry[0] = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} ( {instance} {pin} )", entry[0])
    else:
        new_nets.setdefault(net, []).append(f"( {instance} {pin} )")
entries += [[f"    - {net} {' '.join(pins)} + USE SIGNAL ;"] for net, pins in sorted(new_nets.items())]
count = re.match(r"NETS (\d+) ;", lines[start]).group(1)
lines = lines[:start] + [f"NETS {int(count) + len(new_nets)} ;"] + [line for entry in entries for line in entry] + lines[end:]

# Write the layout and the list
with open(path + ".new", "w") as out:
    out.write("\n".join(lines))
os.replace(path + ".new", path)
with open(list_path, "w") as out:
    out.write("# spares used by a test ECO, written by connect_spares.py\n")
    out.write("instance,cluster,kind,pin,net\n")
    for instance, pin, net in plan:
        cluster, kind = re.match(r"spare_(c\d\d)_([a-z0-9]+)_\d+$", instance).groups()
        out.write(f"{instance},{cluster},{kind},{pin},{net}\n")
print(f"connect_spares: {len({row[0] for row in plan})} spares of c{first} and c{second} connected in {path}, "
      f"{target[0]}/{target[1]} driven by {b}_xor2_0, list in {list_path}")
