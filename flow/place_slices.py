import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings

settings = flow_settings.load()
source, target = sys.argv[1], sys.argv[2]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
rows = block.getRows()
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
row_orient = {row.getBBox().yMin(): row.getOrient() for row in rows}
free_rows = int(settings.number("slice_free_rows"))
max_fanout = int(settings.number("max_fanout"))
tie_masters = {settings.list("tie_high")[0]: 1, settings.list("tie_low")[0]: 0}
slice_rows = 6
max_shift = 40 * dbu
tie_span = 18 * dbu


def clean(name):
    return name.replace("\\", "")


def pin_x(inst, mterm):
    # The pin's box in the master, moved and mirrored by the instance's own
    # transform, so that the south row's pins come out where they really are.
    box = mterm.getBBox()
    centre = odb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    inst.getTransform().apply(centre)
    return centre.x()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_register(inst):
    return inst.getMaster().isSequential() and inst.findITerm("SCE") is not None


# ROW SLOTS
class Rows:
    """Rows beside one macro's pin edge, numbered from the edge outwards."""

    def __init__(self, macro):
        box = macro.getBBox()
        self.south = macro.getOrient() == "R0"
        if self.south:
            self.edge = core.yMin() + (box.yMin() - core.yMin()) // row_height * row_height
        else:
            self.edge = core.yMin() + -(-(box.yMax() - core.yMin()) // row_height) * row_height
        self.used = {}

    def y(self, index):
        return self.edge - (index + 1) * row_height if self.south else self.edge + index * row_height

    def free(self, index, x1, x2):
        return all(x2 <= a or x1 >= b for a, b in self.used.get(index, []))

    def place(self, inst, centre, indices):
        """Puts inst in the first of the rows that has room within max_shift of centre."""
        width = inst.getMaster().getWidth()
        nominal = core.xMin() + round((centre - width / 2 - core.xMin()) / site_width) * site_width
        for index in indices:
            for shift in range(0, max_shift // site_width + 1):
                for x in {nominal + shift * site_width, nominal - shift * site_width}:
                    if x < core.xMin() or x + width > core.xMax() or not self.free(index, x, x + width):
                        continue
                    y = self.y(index)
                    self.used.setdefault(index, []).append((x, x + width))
                    inst.setOrient(row_orient[y])
                    inst.setLocation(x, y)
                    inst.setPlacementStatus("FIRM")
                    return x + width // 2 - centre
        sys.exit(f"place_slices: no room for {clean(inst.getName())} within "
                 f"{max_shift / dbu:.0f} um of x = {centre / dbu:.2f} um")


report = []
for macro in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if not macro.getMaster().isBlock():
        continue
    wrapper = macro.getName().removesuffix(".u_macro")
    slots = Rows(macro)

    # PIN REGISTERS BY CONNECTION
    # Capture registers take a data output straight into D. Launch registers
    # drive data, address and enable inputs from Q. Both are then checked
    # against the wrapper's register names.
    capture = {}
    launch = {}
    constants = []
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        x = pin_x(macro, iterm.getMTerm())
        if iterm.isOutputSignal():
            for load in net.getITerms():
                if load.getMTerm().getName() == "D" and is_register(load.getInst()):
                    capture[load.getInst().getName()] = (load.getInst(), [x])
            continue
        source_pin = driver(net)
        if source_pin is None:
            continue
        inst = source_pin.getInst()
        if inst.getMaster().getName() in tie_masters:
            constants.append((x, tie_masters[inst.getMaster().getName()], iterm))
        elif source_pin.getMTerm().getName() == "Q" and is_register(inst):
            launch.setdefault(inst.getName(), (inst, []))[1].append(x)

    for name in list(capture) + list(launch):
        if not re.match(rf"{re.escape(wrapper)}\.[a-z_]+_q(\\?\[\d+\\?\])?$", name):
            sys.exit(f"place_slices: {clean(name)} sits at a pin of {wrapper} but is not one of its registers")

    # SLICE REGISTERS
    # Read data is captured in the row next to the free row, because its path
    # from the pin has about 1 ns left. Write data goes one row further out.
    # Address and enable registers take the rows between the two data halves.
    data = re.compile(r".*\.wr_data_q")
    shifts = []
    for inst, xs in sorted(capture.values(), key=lambda item: item[1][0]):
        shifts.append(slots.place(inst, xs[0], range(free_rows, free_rows + slice_rows)))
    launch_data = [item for item in launch.values() if data.match(item[0].getName())]
    launch_control = [item for item in launch.values() if not data.match(item[0].getName())]
    for inst, xs in sorted(launch_data, key=lambda item: item[1][0]):
        shifts.append(slots.place(inst, xs[0], range(free_rows + 1, free_rows + slice_rows)))
    for inst, xs in sorted(launch_control, key=lambda item: sum(item[1]) / len(item[1])):
        centre = sum(xs) // len(xs)
        shifts.append(slots.place(inst, centre, range(free_rows, free_rows + slice_rows)))

    # TIE CELLS
    # Constant pins share a tie cell, at most max_fanout pins within one bit
    # pitch, and the tie sits in the free row under them.
    groups = []
    open_group = {}
    for x, level, iterm in sorted(constants, key=lambda item: item[0]):
        group = open_group.get(level)
        if group is None or len(group) == max_fanout or x - group[0][0] > tie_span:
            group = []
            groups.append(group)
            open_group[level] = group
        group.append((x, iterm))
    for group in groups:
        keeper = driver(group[0][1].getNet()).getInst()
        shared = group[0][1].getNet()
        for x, iterm in group[1:]:
            old_net = iterm.getNet()
            old_tie = driver(old_net).getInst()
            iterm.disconnect()
            iterm.connect(shared)
            if len(old_net.getITerms()) == 1:
                odb.dbInst_destroy(old_tie)
                odb.dbNet_destroy(old_net)
        centre = sum(x for x, _ in group) // len(group)
        slots.place(keeper, centre, range(0, free_rows))

    worst = max(abs(shift) for shift in shifts) / dbu if shifts else 0.0
    report.append(f"SLICES {wrapper:18s} {len(capture):3d} capture {len(launch_data):3d} write "
                  f"{len(launch_control):3d} address and enable registers, {len(groups):3d} ties, "
                  f"worst shift {worst:5.2f} um")
    if not capture or not launch_data:
        sys.exit(f"place_slices: found no data registers at {wrapper}")

print("\n".join(report))
odb.write_db(db, target)
