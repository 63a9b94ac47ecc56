# Picture of a stream

import os

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "2000"))
view.save_image(os.environ["PICTURE_PNG"], width, width // 2)
print(f"Picture: wrote {os.environ['PICTURE_PNG']}")
