import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings

settings = flow_settings.load()
definition, target = sys.argv[1], sys.argv[2]
platform_dir = settings.text("platform_dir")
sram_dir = settings.text("sram_dir")
design = settings.text("design")

# DEF WITH ABSOLUTE LEF PATHS
# The platform's .lyt finds LEFs relative to the DEF, and a miss there only
# warns and leaves the signal vias out. The LEFs are named here instead.
technology = kdb.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [settings.text("tech_lef"), settings.text("cell_lef")] + settings.list("macro_lefs")
layout = kdb.Layout()
layout.read(definition, options)
top = layout.cell(design)

# CELL LAYOUTS
# Cells keep their LEF abstract until the kit's GDS replaces it. Vias made
# from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_dir, "gds", f"{name}.gds") for name in settings.list("macro_names")]
for path in gds_files:
    layout.read(path)

result = kdb.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
# The SRAM layouts hold a few empty bit-cell frames of their own.
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and "_BITKIT_" not in cell.name]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]

# VIAS AND PINS
# A LEF that the reader misses only gives a warning, and the router's vias,
# which are the technology LEF's own, are then left out. Each cut layer up to
# Via4 must hold some of them, and every block pin needs its shape and label.
with open(settings.text("tech_lef")) as lef:
    lef_vias = {match.group(1) for match in re.finditer(r"^VIA\s+(\S+)", lef.read(), re.I | re.M)}
cuts = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}
flat = result.top_cell()
counts = dict.fromkeys(cuts, 0)
for instance in flat.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_") or cell.name[4:] not in lef_vias:
        continue
    for name, number in cuts.items():
        index = result.find_layer(number, 0)
        if index is not None and not cell.shapes(index).is_empty():
            counts[name] += instance.na * instance.nb if instance.is_regular_array() else 1
labels = 0
pins = 0
for info in result.layer_infos():
    index = result.find_layer(info)
    if info.datatype == 25:
        labels += sum(1 for shape in flat.shapes(index).each() if shape.is_text())
    if info.datatype == 2:
        pins += flat.shapes(index).size()
print("STREAM router vias " + ", ".join(f"{name} {count}" for name, count in counts.items()))
print(f"STREAM top-level pin shapes {pins}, labels {labels}")

faults = []
if empty:
    faults.append(f"cells without layout: {', '.join(sorted(empty)[:10])}")
if orphans:
    faults.append(f"cells outside the top: {', '.join(sorted(orphans)[:10])}")
for name in ("Via1", "Via2", "Via3", "Via4"):
    if counts[name] == 0:
        faults.append(f"no {name} shapes")
if pins == 0 or labels == 0:
    faults.append("no pin shapes or labels at the top")
if faults:
    sys.exit("stream: " + "; ".join(faults))
result.write(target)
