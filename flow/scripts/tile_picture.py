# Routed tile picture

import os
import sys

import pya

layers = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
for path in (gds, layers):
    if not os.path.isfile(path):
        print(f"tile picture: missing {path}")
        sys.exit(1)

# Show every level of the hierarchy with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, layers, True)
view.max_hier()

# Frame the die at 1600 pixels wide
die = view.cellview(0).layout().top_cell().dbbox()
height = round(1600 * die.height() / die.width())
view.zoom_box(die)
view.save_image(picture, 1600, height)
print(f"tile picture: wrote {picture}, 1600 x {height}")
