# Picture of a routed layout

import os

import klayout.db as db
import klayout.lay as lay

# Mark styles, in drawing order
# An "under" colour fills the mark below the routing. Frames and fills are drawn over it. Margins and
# label sizes are in pixels.
STYLES = {
    "channel": {"under": 0x1c1f26},
    "partition": {"under": 0x17324a, "frame": 0x9fc3e0, "width": 2},
    "macro": {"under": 0x5e4386, "frame": 0xc9a8f0, "width": 2},
    "band": {"frame": 0xb4b4b4, "width": 2, "line": 2},
    "blockage": {"fill": 0xff5a5a, "frame": 0xff5a5a, "pattern": 4},
    "port_register": {"fill": 0x3ddc84, "frame": 0x3ddc84},
    "result_register": {"fill": 0xff9a3c, "frame": 0xff9a3c},
    "clock": {"fill": 0xfff0a0, "frame": 0xfff0a0},
    "trunk": {"fill": 0xffc800, "frame": 0xffc800, "width": 4},
    "spare_cluster": {"frame": 0x00e5ff, "width": 3, "margin": 4, "label": 0x00e5ff, "label_size": 18},
    "eco_net": {"fill": 0xffffff, "frame": 0xffffff, "width": 4},
    "spare_used": {"fill": 0xff4fd8, "frame": 0xff4fd8, "width": 3, "margin": 3},
}
ROUTING = {
    "M1": 0x50605a, "M2": 0x485a66, "M3": 0x52685c, "M4": 0x625e4a, "M5": 0x624e5e,
    "M6": 0x34507a, "M7": 0x5a5a38, "M8": 0x6a4040, "M9": 0x406a40,
}
BACKGROUND = "#0b0d10"
LABEL_COLOUR = 0xffffff

shown = os.environ["PICTURE_LAYERS"].split()
width = int(os.environ.get("PICTURE_WIDTH", "1400"))

# Read the layout with the net names on the wires
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.net_property_name = "net"
options.lefdef_config = config
layout = db.Layout()
layout.read(os.environ["PICTURE_DEF"], options)
top = layout.top_cell()
die = top.dbbox()
area = die.enlarged(0.01 * die.width(), 0.01 * die.width())
pixel = area.width() / width
print(f"Picture: read {os.environ['PICTURE_DEF']}, die {die.width():.2f} x {die.height():.2f} um")

# Read the marks
boxes = {}
nets = {}
with open(os.environ["PICTURE_MARKS"]) as marks:
    for line in marks:
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in ("box", "net") or len(fields) < 3 or fields[1] not in STYLES:
            raise SystemExit(f"Picture: unknown mark: {line.strip()}")
        if fields[0] == "box":
            margin = STYLES[fields[1]].get("margin", 0) * pixel
            box = db.DBox(*map(float, fields[2:6])).enlarged(margin, margin)
            boxes.setdefault(fields[1], []).append((box, " ".join(fields[6:])))
        else:
            nets.setdefault(fields[1], set()).add(fields[2])
if os.environ.get("PICTURE_USED_SPARES") and "spare_used" not in boxes:
    raise SystemExit(f"Picture: {os.environ['PICTURE_MARKS']} has no used spares of {os.environ['PICTURE_USED_SPARES']}")
print("Picture: marks " + ", ".join(f"{len(entries)} {category}" for category, entries in {**boxes, **nets}.items()))

marked = {category: layout.layer(db.LayerInfo(category)) for category in STYLES}
for category, entries in boxes.items():
    for box, _ in entries:
        top.shapes(marked[category]).insert(box)

# Copy the wires of the marked nets to their mark layers
routing = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in shown:
        routing[name] = index
for category, names in nets.items():
    found = set()
    for index in routing.values():
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in names:
                top.shapes(marked[category]).insert(shape)
                found.add(net)
    if names - found:
        missing = sorted(names - found)
        raise SystemExit(f"Picture: {len(missing)} {category} nets have no wires on {' '.join(shown)}, "
                         f"for example {missing[0]}")

# Label the named boxes, upright where a box is tall
# The labels are sized to the die, so that they come out the same in pixels at every level.
labels = {category: layout.layer(db.LayerInfo(f"{category} label")) for category in boxes}
label_size = die.width() / 55
written = []
for category, entries in boxes.items():
    if "label_size" in STYLES[category]:
        continue
    for box, label in entries:
        if not label:
            continue
        upright = box.height() > 1.5 * box.width()
        across, along = (box.width(), box.height()) if upright else (box.height(), box.width())
        size = min(label_size, 0.6 * across, along / len(label))
        length = 0.85 * size * len(label)
        extent = db.DVector(size, length) if upright else db.DVector(length, size)
        written.append(db.DBox(box.center() - extent * 0.5, box.center() + extent * 0.5))
        text = db.DText(label, db.DTrans(1 if upright else 0, False, box.center().x, box.center().y), size, -1)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(labels[category]).insert(text)

# Label the small boxes beside them, at a fixed size in pixels
# Each label takes the first side of its box where it covers no other label and no other box of its
# kind, which keeps the names of neighbouring spare clusters apart. A patch of background under each
# keeps it legible over the routing.
backing = layout.layer(db.LayerInfo("label backing"))
for category, entries in boxes.items():
    if "label_size" not in STYLES[category]:
        continue
    size = STYLES[category]["label_size"] * pixel
    gap = 2 * pixel
    taken = [box for box, _ in entries] + written
    for box, label in entries:
        half_width = 0.4 * size * len(label)
        sides = [
            db.DPoint(box.center().x, box.top + gap + size / 2),
            db.DPoint(box.center().x, box.bottom - gap - size / 2),
            db.DPoint(box.right + gap + half_width, box.center().y),
            db.DPoint(box.left - gap - half_width, box.center().y),
        ]
        spots = [db.DBox(centre.x - half_width, centre.y - size / 2, centre.x + half_width, centre.y + size / 2)
                 for centre in sides]
        free = [spot for spot in spots if area.contains(spot.p1) and area.contains(spot.p2)
                and not any(spot.overlaps(other) for other in taken if other != box)]
        spot = (free or spots)[0]
        taken.append(spot)
        written.append(spot)
        top.shapes(backing).insert(spot.enlarged(pixel, pixel))
        text = db.DText(label, db.DTrans(spot.center().x, spot.center().y), size, -1)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(labels[category]).insert(text)

# Stack the layers, the last one on top
view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
# The cells are read from LEF as empty ghost cells, whose frames would cover the core.
view.set_config("ghost-cells-visible", "false")
# Font 2 is a stroke font that scales with the view, where the default font keeps its pixel size.
view.set_config("text-font", "2")
cellview = view.show_layout(layout, False)
# Draw the top cell's own shapes only, which leaves out the cell contents and every via.
view.max_hier_levels = 1
view.clear_layers()


def add_layer(index, fill=None, frame=None, width=1, pattern=0, line=0):
    node = lay.LayerPropertiesNode()
    node.source_cellview = cellview
    node.source_layer_index = index
    if fill is not None:
        node.fill_color = fill
    node.frame_color = frame if frame is not None else fill
    node.dither_pattern = pattern if fill is not None else 1
    node.width = width
    node.line_style = line
    view.insert_layer(view.end_layers(), node)


for category, style in STYLES.items():
    if "under" in style:
        add_layer(marked[category], fill=style["under"])
for name in shown:
    if name in routing:
        add_layer(routing[name], fill=ROUTING[name])
for category, style in STYLES.items():
    if "frame" in style:
        add_layer(marked[category], style.get("fill"), style["frame"], style.get("width", 1),
                  style.get("pattern", 0), style.get("line", 0))
add_layer(backing, fill=int(BACKGROUND[1:], 16))
for category, index in labels.items():
    add_layer(index, fill=STYLES[category].get("label", LABEL_COLOUR), width=2)

# Save the die with a small margin
height = round(width * area.height() / area.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 1, 0, area, False)
print(f"Picture: wrote {os.environ['PICTURE_PNG']}, {width} x {height} pixels, "
      f"{os.path.getsize(os.environ['PICTURE_PNG']) // 1024} kB")
