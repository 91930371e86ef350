import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, layers, picture = sys.argv[1:4]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, int(width * 1209.6 / 1935.36))
