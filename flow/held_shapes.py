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
config.produce_special_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_fills = False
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
