# Picture of a stream

import os

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 2000, 1000)
print(f"Picture: wrote {os.environ['PICTURE_PNG']}")
