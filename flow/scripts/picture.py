"""Layout picture"""

import os
import sys

import klayout.lay as lay

# Draw the final GDS with the platform's layer colors
for name in ("PICTURE_GDS", "PICTURE_LAYERS"):
    if not os.path.isfile(os.environ[name]):
        sys.exit(f"Picture: {os.environ[name]} not found")
view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
view.max_hier()
view.zoom_fit()

# Keep the die's aspect ratio
width = int(os.environ["PICTURE_WIDTH"])
box = view.active_cellview().layout().top_cell().dbbox()
view.save_image(os.environ["PICTURE_FILE"], width, round(width * box.height() / box.width()))
print(f"Picture: {os.environ['PICTURE_FILE']}, {width} pixels wide")
