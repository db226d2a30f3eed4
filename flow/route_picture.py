import os
import sys

import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings

settings = flow_settings.load()
gds, image = sys.argv[1], sys.argv[2]

# The routing layers are shown down to the cells' outlines. Cell and SRAM
# interiors stay hidden, because at full-die scale they cover the wires.
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(os.path.join(settings.text("platform_dir"), "sg13g2.lyp"))
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 1200, 750)
