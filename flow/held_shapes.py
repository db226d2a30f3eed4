import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings

settings = flow_settings.load()
definition, target = sys.argv[1], sys.argv[2]
window = kdb.Box(*(int(value) for value in sys.argv[3:7]))
routing_layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1"]

# ROUTING OF THE DEF
# Only the regular nets' wires and vias are read, by LEF layer name. Cells,
# pins, obstructions and the supply grid stay out.
technology = kdb.Technology()
technology.load(os.path.join(settings.text("platform_dir"), "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = ""
config.read_lef_with_def = False
config.lef_files = [settings.text("tech_lef"), settings.text("cell_lef")] + settings.list("macro_lefs")
config.produce_routing = True
config.produce_via_geometry = True
for option in ("special_routing", "pins", "lef_pins", "obstructions", "blockages", "cell_outlines",
               "placement_blockages", "regions", "labels", "lef_labels", "fills"):
    setattr(config, f"produce_{option}", False)
layout = kdb.Layout()
layout.read(definition, options)
top = layout.top_cell()

# SHAPES IN THE WINDOW
count = 0
with open(target, "w") as channel:
    for info in layout.layer_infos():
        layer = (info.name or "").split(".")[0]
        if layer not in routing_layers:
            continue
        region = kdb.Region(top.begin_shapes_rec_touching(layout.layer(info), window))
        for polygon in region.decompose_trapezoids_to_region().each():
            box = polygon.bbox()
            channel.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
print(f"HELD {count} shapes in {window}")
if count == 0:
    sys.exit("held_shapes: no routing in the window")
