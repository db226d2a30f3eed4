import math
import os
import re
import sys
import traceback

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import flow_settings

UTILIZATION_BELOW = 0.02    # placed utilization may fall this far under the target
UTILIZATION_ABOVE = 0.06    # and rise this far over it, for repair, port and tie cells
ASPECT_TOLERANCE = 0.05     # core width over height
COLUMN_TOLERANCE = 8.84     # um, half the 17.68 um bit pitch
DATA_NET_LIMIT = 150.0      # um, SRAM data pin to its register
WELL_SPACE = 1.8            # um, NW.b1
MACRO_WELL = 0.225          # um, SRAM NWell past the outline
CELL_WELL_VDD = 0.39        # um, cell NWell past its VDD edge
CELL_WELL_SIDE = 0.3        # um, cell NWell past its left and right edges
CELL_WELL_VSS = 1.595       # um, from the VSS edge to the nearest cell NWell
SIDES = [
    ("west", r"smp_.*"),
    ("east", r"cm_.*"),
    ("south", r"h.*|clk_acq|rst_acq_n|scan_en|test_mode|scan_(in|out)\[\d\]"),
]
NORTH = ["u_lane0.u_work0", "u_spec0", "u_lane1.u_work0"]
SOUTH = ["u_lane0.u_work1", "u_spec1", "u_lane1.u_work1"]
CONTROL = ["u_snap", "u_code"]
CHAIN_CLOCKS = {chain: "clk_acq" for chain in range(7)} | {7: "hclk"}

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def clean(name):
    return name.replace("\\", "")


def run(path):
    settings = flow_settings.load(ROOT)
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    row_height = block.getRows()[0].getSite().getHeight()

    def um(value):
        return value / dbu

    # UTILIZATION AND OUTLINE
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isFiller():
            cell_area += master.getWidth() * master.getHeight()
    utilization = cell_area / (core.dx() * core.dy())
    target = settings.number("core_utilization")
    check(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
          f"utilization {utilization:.3f} within {target - UTILIZATION_BELOW:.2f} to {target + UTILIZATION_ABOVE:.2f}")
    aspect = core.dx() / core.dy()
    target = settings.number("core_aspect")
    check(abs(aspect - target) <= ASPECT_TOLERANCE,
          f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, aspect {aspect:.3f} within {target} +- {ASPECT_TOLERANCE}")

    # MACROS
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros[inst.getName().removesuffix(".u_macro")] = inst
    check(sorted(macros) == sorted(NORTH + SOUTH + CONTROL), f"macros {', '.join(sorted(macros))}")
    if sorted(macros) != sorted(NORTH + SOUTH + CONTROL):
        return
    grid = tech.getManufacturingGrid()
    for name, inst in macros.items():
        box = inst.getBBox()
        x, y = inst.getLocation()
        inside = (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                  and core.yMin() <= box.yMin() and box.yMax() <= core.yMax())
        check(inst.isFixed() and x % grid == 0 and y % grid == 0 and inside,
              f"{name} fixed, on the manufacturing grid and inside the core")

    def pin_edge(inst):
        # The side on which the macro's data pins lie, from their placed boxes.
        box = inst.getBBox()
        ys = [iterm.getBBox().yMin() for iterm in inst.getITerms()
              if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]
        if ys and all(y <= box.yMin() + row_height for y in ys):
            return "south"
        if ys and all(y >= box.yMax() - row_height for y in ys):
            return "north"
        return "mixed"

    for name in NORTH:
        check(macros[name].getOrient() == "R0" and pin_edge(macros[name]) == "south",
              f"{name} in the north row is R0 with its pins facing south to the spine")
    for name in SOUTH + CONTROL:
        check(macros[name].getOrient() == "MX" and pin_edge(macros[name]) == "north",
              f"{name} is MX with its pins facing north")

    def box(name):
        return macros[name].getBBox()

    gap = settings.number("macro_column_gap")
    for row in (NORTH, SOUTH):
        for left, right in zip(row, row[1:]):
            space = um(box(right).xMin() - box(left).xMax())
            check(space >= gap, f"{left} to {right}: {space:.2f} um apart, at least {gap}")
    for upper, lower in zip(NORTH, SOUTH):
        check(box(upper).xMin() == box(lower).xMin(), f"{upper} stands over {lower}")
        check(box(lower).yMax() < box(upper).yMin(), f"the spine lies between {lower} and {upper}")
    check(box("u_snap").xMax() < box("u_code").xMin(), "u_snap lies west of u_code")
    spectrum = (box("u_spec1").xMin() + box("u_spec1").xMax()) // 2
    check(box("u_code").xMin() < spectrum < box("u_code").xMax(), "u_code lies under the spectrum column")
    for name in CONTROL:
        check(box(name).yMax() < min(box(lower).yMin() for lower in SOUTH),
              f"{name} lies in the control band under the south row")

    # KEEP-OUTS
    halo = round(settings.number("macro_halo") * dbu)
    free_rows = int(settings.number("slice_free_rows"))
    hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]

    def covered(boxes, x1, y1, x2, y2):
        return any(b.xMin() <= x1 and b.yMin() <= y1 and b.xMax() >= x2 and b.yMax() >= y2 for b in boxes)

    for name, inst in macros.items():
        b = inst.getBBox()
        left = max(core.xMin(), b.xMin() - halo)
        right = min(core.xMax(), b.xMax() + halo)
        if inst.getOrient() == "R0":
            halo_ok = covered(hard, left, b.yMin(), right, min(core.yMax(), b.yMax() + halo))
            free_ok = covered(soft, b.xMin(), b.yMin() - free_rows * row_height, b.xMax(), b.yMin())
        else:
            halo_ok = covered(hard, left, max(core.yMin(), b.yMin() - halo), right, b.yMax())
            free_ok = covered(soft, b.xMin(), b.yMax(), b.xMax(), b.yMax() + free_rows * row_height)
        check(halo_ok, f"{name} has a hard halo of {um(halo):.1f} um off its pin edge")
        check(free_ok, f"{name} keeps {free_rows} free row along its pin edge")
    closed = [o.getBBox() for o in block.getObstructions()
              if o.getBBox().getTechLayer().getName() == "Metal4" and o.isExceptPGNetsObstruction()]
    for name, inst in macros.items():
        b = inst.getBBox()
        if inst.getOrient() == "R0":
            middle = (b.xMin(), b.yMin() + 3 * row_height, b.xMax(), b.yMax())
        else:
            middle = (b.xMin(), b.yMin(), b.xMax(), b.yMax() - 3 * row_height)
        check(covered(closed, *middle), f"{name} is closed to signals on Metal4 away from its pin edge")
    for row in (NORTH, SOUTH):
        for left, right in zip(row, row[1:]):
            check(covered(soft, box(left).xMax() + halo, box(left).yMin(), box(right).xMin() - halo, box(left).yMax()),
                  f"the channel between {left} and {right} is kept free of cells")

    # RAILS AT THE MACROS
    # A supply shape on Metal1 that touches a macro joins the macro's own
    # Metal1 at its edge, which LVS reports as a short. The layer's spacing
    # is kept as well.
    metal1 = tech.findLayer("Metal1")
    spacing = metal1.getSpacing()
    for name, inst in sorted(macros.items()):
        b = inst.getBBox()
        near = 0
        first = None
        for net in block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia() or wire.getTechLayer() != metal1:
                        continue
                    if (wire.xMin() < b.xMax() + spacing and b.xMin() - spacing < wire.xMax()
                            and wire.yMin() < b.yMax() + spacing and b.yMin() - spacing < wire.yMax()):
                        near += 1
                        first = first or (um(wire.xMin()), um(wire.yMin()))
        check(near == 0, f"{name}: no Metal1 supply shape within {um(spacing):.2f} um of its outline"
              + (f", but {near}, the first at ({first[0]:.2f}, {first[1]:.2f})" if near else ""))

    # WELLS AT THE MACROS
    # Every row is taken as full of cells, because fill closes it after
    # routing. The well extents are the largest in the kit's SRAM and cell
    # layouts.
    def well_distance(a, b):
        dx = max(0, a[0] - b[2], b[0] - a[2])
        dy = max(0, a[1] - b[3], b[1] - a[3])
        return math.hypot(dx, dy)

    row_wells = []
    for row in block.getRows():
        r = row.getBBox()
        side = round(CELL_WELL_SIDE * dbu)
        if row.getOrient() == "R0":
            low, high = r.yMin() + round(CELL_WELL_VSS * dbu), r.yMax() + round(CELL_WELL_VDD * dbu)
        elif row.getOrient() == "MX":
            low, high = r.yMin() - round(CELL_WELL_VDD * dbu), r.yMax() - round(CELL_WELL_VSS * dbu)
        else:
            raise ValueError(f"row {row.getName()} has orientation {row.getOrient()}")
        row_wells.append((row.getName(), (r.xMin() - side, low, r.xMax() + side, high)))
    for name, inst in sorted(macros.items()):
        b = inst.getBBox()
        grow = round(MACRO_WELL * dbu)
        well = (b.xMin() - grow, b.yMin() - grow, b.xMax() + grow, b.yMax() + grow)
        nearest = {"south": None, "north": None, "side": None}
        for row_name, row_well in row_wells:
            if row_well[3] <= b.yMin():
                edge = "south"
            elif row_well[1] >= b.yMax():
                edge = "north"
            else:
                edge = "side"
            distance = well_distance(well, row_well)
            if nearest[edge] is None or distance < nearest[edge][0]:
                nearest[edge] = (distance, row_name)
        words = [f"{um(nearest[edge][0]):.3f} um {edge} ({nearest[edge][1]})" if nearest[edge] else f"no row {edge}"
                 for edge in ("south", "north", "side")]
        check(all(found is None or found[0] >= WELL_SPACE * dbu for found in nearest.values()),
              f"{name}: row NWell to macro NWell {', '.join(words)}, at least {WELL_SPACE}")

    # PINS
    sides = {}
    for bterm in block.getBTerms():
        name = clean(bterm.getName())
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not pins:
            sides[name] = "none"
            continue
        b = pins[0].getBBox()
        if b.xMin() == die.xMin():
            sides[name] = "west"
        elif b.xMax() == die.xMax():
            sides[name] = "east"
        elif b.yMin() == die.yMin():
            sides[name] = "south"
        elif b.yMax() == die.yMax():
            sides[name] = "north"
        else:
            sides[name] = "inside"
    for side, pattern in SIDES:
        names = [name for name in sides if re.fullmatch(pattern, name)]
        wrong = [name for name in names if sides[name] != side]
        check(names and not wrong, f"{len(names)} ports matching {pattern} on the {side} edge"
              + (f", but not {', '.join(wrong[:5])}" if wrong else ""))
    unmatched = [name for name in sides if not any(re.fullmatch(pattern, name) for _, pattern in SIDES)]
    check(not unmatched, "every port belongs to an edge" + (f", but not {', '.join(unmatched)}" if unmatched else ""))

    # SLICE REGISTERS
    def find(name):
        return block.findInst(name) or block.findInst(re.sub(r"([\[\]])", r"\\\1", name))

    for name in NORTH + SOUTH:
        macro = macros[name]
        b = macro.getBBox()
        misplaced = []
        long_nets = []
        count = 0
        for bit in range(32):
            for register, pin in ((f"{name}.rd_data_q[{bit}]", f"B_DOUT[{bit}]"),
                                  (f"{name}.wr_data_q[{bit}]", f"A_DIN[{bit}]")):
                inst = find(register)
                iterm = macro.findITerm(pin)
                if inst is None:
                    misplaced.append(f"{register} missing")
                    continue
                count += 1
                pin_box = iterm.getBBox()
                pin_x = (pin_box.xMin() + pin_box.xMax()) // 2
                cell = inst.getBBox()
                centre = (cell.xMin() + cell.xMax()) // 2
                if macro.getOrient() == "R0":
                    rows = (b.yMin() - cell.yMax()) // row_height
                else:
                    rows = (cell.yMin() - b.yMax() + row_height - 1) // row_height
                if not inst.isFixed() or abs(centre - pin_x) > COLUMN_TOLERANCE * dbu or rows < free_rows or rows > free_rows + 6:
                    misplaced.append(clean(register))
                net = iterm.getNet()
                if net is not None:
                    points = [(i.getBBox().xMin(), i.getBBox().yMin()) for i in net.getITerms()]
                    length = (max(p[0] for p in points) - min(p[0] for p in points)
                              + max(p[1] for p in points) - min(p[1] for p in points))
                    if length > DATA_NET_LIMIT * dbu:
                        long_nets.append(clean(net.getName()))
        check(count == 64 and not misplaced,
              f"{name}: {count} data registers fixed within {COLUMN_TOLERANCE} um of their pins"
              + (f", but not {', '.join(misplaced[:4])}" if misplaced else ""))
        check(not long_nets, f"{name}: no data net over {DATA_NET_LIMIT:.0f} um"
              + (f", but {', '.join(long_nets[:4])}" if long_nets else ""))

    # SCAN CHAINS
    def loads(net):
        """Scan inputs and ports reached from net, through buffers."""
        found = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                out = [i for i in inst.getITerms() if i.isOutputSignal()][0]
                if out.getNet() is not None:
                    found += loads(out.getNet())
        found += [bterm for bterm in net.getBTerms()]
        return found

    def clock_of(inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            if net is None:
                return None
            if net.getBTerms():
                return clean(net.getBTerms()[0].getName())
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if not drivers or drivers[0].getInst().findITerm("CLK") is None and drivers[0].getInst().findITerm("A") is None:
                return None
            source = drivers[0].getInst()
            net = (source.findITerm("CLK") or source.findITerm("A")).getNet()
        return None

    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    on_chain = set()
    for chain, clock in CHAIN_CLOCKS.items():
        port = block.findBTerm(f"scan_in[{chain}]")
        members = []
        net = port.getNet() if port else None
        ended = False
        while net is not None and len(members) <= len(flops):
            reached = loads(net)
            flops_reached = [item for item in reached if isinstance(item, odb.dbInst)]
            if any(isinstance(item, odb.dbBTerm) and clean(item.getName()) == f"scan_out[{chain}]" for item in reached):
                ended = True
            if len(flops_reached) != 1:
                break
            members.append(flops_reached[0])
            net = flops_reached[0].findITerm("Q").getNet()
        clocks = {clock_of(inst) for inst in members}
        last = clean(members[-1].getName()) if members else ""
        check(ended and members and clocks == {clock} and not last.endswith("stage1_q"),
              f"chain {chain}: {len(members)} flops from scan_in[{chain}] to scan_out[{chain}] on {clock}"
              + ("" if ended else ", broken") + ("" if clocks == {clock} else f", clocks {clocks}")
              + (f", ends on {last}" if last.endswith("stage1_q") else ""))
        on_chain.update(inst.getName() for inst in members)
    missing = [clean(inst.getName()) for inst in flops if inst.getName() not in on_chain]
    check(not missing, f"all {len(flops)} scan flops on a chain" + (f", but not {', '.join(missing[:4])}" if missing else ""))

    # ROUTING LAYERS
    allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    for name in ("min_routing_layer", "max_routing_layer", "top_layer", "strap_layer",
                 "pin_layer_horizontal", "pin_layer_vertical"):
        check(settings.text(name) in allowed, f"settings: {name} is {settings.text(name)}, within Metal1 to TopMetal1")
    used = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    used.add(wire.getTechLayer().getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                used.add(shape.getTechLayer().getName())
    check(used and used <= set(allowed), f"grid and pins use {', '.join(sorted(used))}")
    tracked = [track_grid.getTechLayer().getName() for track_grid in block.getTrackGrids()]
    check(set(tracked) <= set(allowed), f"routing tracks on {', '.join(tracked)}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python scripts/check_floorplan.py DATABASE")
    try:
        run(sys.argv[1])
    except Exception:
        traceback.print_exc()
        failures.append("the check could not run")
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
