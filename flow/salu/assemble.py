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

# Read the partition over it
# Cells of the same name are replaced by the partition's, so the empty salu_unit takes the partition's
# layout and the standard cells, which are the same in both streams, are not drawn twice.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(unit_gds, options)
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
