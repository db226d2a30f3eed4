import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings

settings = flow_settings.load()
source, target = sys.argv[1], sys.argv[2]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
rows = block.getRows()
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()


def um(value):
    return int(round(value * dbu))


def snap_x(x):
    return core.xMin() + (x - core.xMin()) // site_width * site_width


def snap_y(y):
    return core.yMin() + (y - core.yMin()) // row_height * row_height


# MACROS BY QUERY
# Each SRAM sits inside its wrapper as u_macro, so the wrapper's name is the
# macro's name in the floorplan.
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        wrapper = inst.getName().removesuffix(".u_macro")
        macros[wrapper] = inst

# North row pins face south (R0, pins on the lower edge). The south row and
# the control band are mirrored about the x axis, so their pins face north.
columns = ["u_lane0", "spectrum", "u_lane1"]
north = {"u_lane0": "u_lane0.u_work0", "spectrum": "u_spec0", "u_lane1": "u_lane1.u_work0"}
south = {"u_lane0": "u_lane0.u_work1", "spectrum": "u_spec1", "u_lane1": "u_lane1.u_work1"}
expected = set(north.values()) | set(south.values()) | {"u_snap", "u_code"}
if set(macros) != expected:
    sys.exit(f"place_macros: found macros {sorted(macros)}, expected {sorted(expected)}")

# COLUMNS
column_width = macros["u_spec0"].getMaster().getWidth()
bank_height = macros["u_spec0"].getMaster().getHeight()
gap = um(settings.number("macro_column_gap"))
span = 3 * column_width + 2 * gap
if span > core.dx():
    sys.exit(f"place_macros: three columns need {span / dbu:.2f} um, the core is {core.dx() / dbu:.2f} um wide")
column_x = {"u_lane0": snap_x(core.xMin() + (core.dx() - span) // 2)}
for left, right in zip(columns, columns[1:]):
    column_x[right] = snap_x(column_x[left] + column_width + gap + site_width - 1)

# ROWS OF MACROS
# A macro edge on a row boundary lies under the Metal1 rail of the next row,
# which shorts the rail to the macro's own Metal1 at its edge. Each macro
# therefore takes whole rows with at least one row height to spare.
#
# The SRAM layouts carry NWell 0.225 um past their pin edge, and a cell's NWell
# reaches 0.39 um past its VDD edge. NW.b1 asks 1.8 um of PWell between the
# two, so the pin edge keeps 2.415 um to the next row, whichever way that row
# faces, and the far edge takes the rest of the spare height. The pin edge
# must stay within the part row that cut_rows removes, because the slice rows
# are counted from it.
grid = db.getTech().getManufacturingGrid()
pin_edge_gap = um(1.8 + 0.225 + 0.39)


def row_span(master):
    rows_taken = -(-(master.getHeight() + row_height) // row_height)
    spare = rows_taken * row_height - master.getHeight()
    gap = max(spare // 2, pin_edge_gap)
    gap = -(-gap // grid) * grid
    if gap >= row_height or spare - gap < 0:
        sys.exit(f"place_macros: {master.getName()} leaves {spare / dbu:.3f} um in its rows, "
                 f"too little for {gap / dbu:.3f} um at its pin edge")
    return rows_taken * row_height, gap, spare - gap


code = macros["u_code"]
control_span, _, _ = row_span(code.getMaster())
bank_span, bank_gap, bank_far = row_span(macros["u_spec0"].getMaster())
control_top = core.yMin() + control_span
south_y = snap_y(control_top + um(settings.number("control_channel")) + row_height - 1) + bank_far
north_y = snap_y(core.yMax() - bank_span) + bank_gap
spine = north_y - (south_y + bank_height)
if spine <= 0:
    sys.exit(f"place_macros: the core is {core.dy() / dbu:.2f} um high and leaves no spine")

placements = {}
for column in columns:
    placements[north[column]] = (column_x[column], north_y, "R0")
    placements[south[column]] = (column_x[column], south_y, "MX")
placements["u_snap"] = (column_x["u_lane0"], core.yMin() + row_span(macros["u_snap"].getMaster())[2], "MX")
code_x = column_x["spectrum"] + (column_width - code.getMaster().getWidth()) // 2
placements["u_code"] = (snap_x(code_x), core.yMin() + row_span(code.getMaster())[2], "MX")

for name, (x, y, orient) in placements.items():
    inst = macros[name]
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"MACROS {name:18s} {orient:3s} ({box.xMin() / dbu:8.2f}, {box.yMin() / dbu:8.2f}) "
          f"to ({box.xMax() / dbu:8.2f}, {box.yMax() / dbu:8.2f})")
print(f"MACROS spine between the rows {spine / dbu:.2f} um, control channel "
      f"{(south_y - control_top) / dbu:.2f} um, column gap {(column_x['spectrum'] - column_x['u_lane0'] - column_width) / dbu:.2f} um")

# KEEP-OUTS
# A hard halo keeps cells off every edge without pins. Along the pin edge the
# slice registers start one row away, and that first row stays free for tie
# and hold cells (soft, so that the legalizer can still use it).
halo = um(settings.number("macro_halo"))
free_rows = int(settings.number("slice_free_rows"))


def clip(x1, y1, x2, y2):
    return (max(x1, core.xMin()), max(y1, core.yMin()), min(x2, core.xMax()), min(y2, core.yMax()))


for name in placements:
    box = macros[name].getBBox()
    pins_south = macros[name].getOrient() == "R0"
    if pins_south:
        hard = clip(box.xMin() - halo, box.yMin(), box.xMax() + halo, box.yMax() + halo)
        edge = snap_y(box.yMin())
        free = clip(box.xMin(), edge - free_rows * row_height, box.xMax(), box.yMin())
    else:
        hard = clip(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax())
        edge = snap_y(box.yMax() + row_height - 1)
        free = clip(box.xMin(), box.yMax(), box.xMax(), edge + free_rows * row_height)
    odb.dbBlockage_create(block, *hard)
    odb.dbBlockage_create(block, *free).setSoft()

# ROUTING OVER THE MACROS
# The SRAM views leave gaps in their Metal4 obstructions. Signals cross a
# macro on Metal5 and TopMetal1 only, so Metal4 is closed to signals over each
# one except along its pin edge. The supply vias onto the Metal4 pins stay allowed.
metal4 = db.getTech().findLayer("Metal4")
pin_access = 2 * row_height
for name in placements:
    box = macros[name].getBBox()
    if macros[name].getOrient() == "R0":
        area = (box.xMin(), box.yMin() + pin_access, box.xMax(), box.yMax())
    else:
        area = (box.xMin(), box.yMin(), box.xMax(), box.yMax() - pin_access)
    odb.dbObstruction_create(block, metal4, *area).setExceptPGNetsObstruction()

# Logic in the gaps between macro columns would block the channels that
# carry the code spectrum and the snapshot up to the spine.
for macro_row, row_y in ((north, north_y), (south, south_y)):
    for left, right in zip(columns, columns[1:]):
        x1 = macros[macro_row[left]].getBBox().xMax() + halo
        x2 = macros[macro_row[right]].getBBox().xMin() - halo
        blockage = odb.dbBlockage_create(block, x1, row_y, x2, row_y + bank_height)
        blockage.setSoft()

# ROWS AROUND THE MACROS
# The Metal1 rails follow the rows, and pdngen's halo does not cut them. The
# rows are cut around every macro instead, with the placement halo to each
# side, before any slice register sits in them. The short pieces left between
# macro columns are removed, because a TopMetal1 strap may miss them and leave
# their rails floating.
design.evalTclString(f"cut_rows -halo_width_x {settings.number('macro_halo')} "
                     f"-halo_width_y {settings.number('row_cut_halo_y')} "
                     f"-row_min_width {settings.number('row_min_length')}")

odb.write_db(db, target)
