# Assembled top-level stream

import os
import sys

import klayout.db as db

top_gds = os.environ["TOP_GDS"]
unit_gds = os.environ["UNIT_GDS"]
out_gds = os.environ["ASSEMBLED_GDS"]
for path in (top_gds, unit_gds):
    if not os.path.isfile(path):
        sys.exit(f"Assembly: FAIL, missing {path}")

# Read the top, whose partition cells are empty
layout = db.Layout()
layout.read(top_gds)
top = layout.top_cell()
unit = layout.cell("salu_unit")
if unit is None or not unit.is_empty():
    sys.exit("Assembly: FAIL, the top has no empty salu_unit cell to fill")
copies = sum(1 for inst in top.each_inst() if inst.cell.name == "salu_unit")
print(f"Assembly: {top.name} from {top_gds}, {copies} partition copies")

# Rename the partition's cells that differ from the top's of the same name
# Both streams name their generated vias by size alone, and the partition's wider supply straps gave a
# via cell of the same name with a taller M4 pad. Overwritten by it, the top's via stack beside the
# west edge touched an input wire, a short that the top's database does not have. Cells that are alike,
# the standard cells among them, are drawn once.
def shapes(cell_layout, cell):
    found = {}
    for index in cell_layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = cell_layout.get_info(index)
            found[(info.layer, info.datatype)] = region
    return found


unit_layout = db.Layout()
unit_layout.read(unit_gds)
renamed = []
for cell in list(unit_layout.each_cell()):
    twin = layout.cell(cell.name)
    if cell.name == "salu_unit" or twin is None or twin.is_empty():
        continue
    mine = shapes(unit_layout, cell)
    theirs = shapes(layout, twin)
    if mine.keys() != theirs.keys() or any(not (mine[key] ^ theirs[key]).is_empty() for key in mine):
        renamed.append(cell.name)
        cell.name = f"salu_unit_{cell.name}"
print(f"Assembly: {len(renamed)} partition cells renamed, which differ from the top's of the same name: "
      f"{' '.join(renamed[:8])}{' ...' if len(renamed) > 8 else ''}")
renamed_gds = out_gds + ".unit.gds"
unit_layout.write(renamed_gds)

# Read the partition over the top
# Cells of the same name are replaced by the partition's, so the empty salu_unit takes the partition's
# layout and the cells that are alike in both streams are not drawn twice.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(renamed_gds, options)
os.remove(renamed_gds)
unit = layout.cell("salu_unit")
if unit.is_empty():
    sys.exit(f"Assembly: FAIL, {unit_gds} has no salu_unit layout")
box = unit.bbox()
print(f"Assembly: salu_unit from {unit_gds}, {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um, "
      f"{unit.hierarchy_levels()} levels")

# Check that nothing but the top is left at the top
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit(f"Assembly: FAIL, top cells {tops}")
layout.write(out_gds)
print(f"Assembly: wrote {out_gds}")
