import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

source, image = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# LAYERS
# name, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
styles = [
    ("outline", 0xffffff, 0x000000, 1),
    ("soft keep-out", 0xfff2b3, 0xd9b400, 0),
    ("hard keep-out", 0xf4cccc, 0xcc0000, 0),
    ("cells", 0x9fc5e8, 0x9fc5e8, 0),
    ("fixed cells", 0xcc0000, 0xcc0000, 0),
    ("macros", 0x666666, 0x000000, 0),
    ("pins", 0x00a000, 0x00a000, 0),
]
layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell(block.getName())
layers = {name: layout.layer(index, 0) for index, (name, *_) in enumerate(styles)}


def add(layer, box):
    top.shapes(layers[layer]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# SHAPES
add("outline", block.getDieArea())
add("outline", block.getCoreArea())
for blockage in block.getBlockages():
    add("soft keep-out" if blockage.isSoft() else "hard keep-out", blockage.getBBox())
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    if inst.getMaster().isBlock():
        add("macros", inst.getBBox())
    elif inst.isFixed():
        add("fixed cells", inst.getBBox())
    else:
        add("cells", inst.getBBox())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        # Pins are drawn 12 um deep so that they show at full-die scale.
        grow = 12000
        add("pins", odb.Rect(box.xMin() - (grow if box.xMin() == block.getDieArea().xMin() else 0),
                             box.yMin() - (grow if box.yMin() == block.getDieArea().yMin() else 0),
                             box.xMax() + (grow if box.xMax() == block.getDieArea().xMax() else 0),
                             box.yMax() + grow if box.yMax() == block.getDieArea().yMax() else box.yMax()))

# PICTURE
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (name, fill, frame, pattern) in enumerate(styles):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1000)
