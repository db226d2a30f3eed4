import re
import sys

import odb

source, lef_path = sys.argv[1], sys.argv[2]


def fail(message):
    print(f"pin_antennas.py: {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ANTENNA RULES
# The technology LEF holds every metal layer to a cumulative area ratio and
# every via layer to its own area ratio, each raised by a PWL of the diffusion
# on the net, on the OXIDE1 model alone. A pin therefore needs the area of the
# block's metal and cuts on its net for each layer, the gate area that the net
# reaches and its diffusion area. No rule uses side areas. Cont has a rule of
# its own but lies only inside the cells, so no pin gets a figure for it.
area_layers = []
for layer in db.getTech().getLayers():
    if layer.hasOxide2AntennaRule():
        fail(f"{layer.getName()} has an OXIDE2 antenna rule, which this script does not model")
    if not layer.hasDefaultAntennaRule():
        continue
    rule = layer.getDefaultAntennaRule()
    if rule.getPSR() > 0 or rule.getCSR() > 0:
        fail(f"{layer.getName()} has a side area rule, which this script does not model")
    if rule.getPAR() > 0 or rule.getCAR() > 0:
        area_layers.append(layer)


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0, None
        for bottom, top in spans:
            if reach is None or bottom >= reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        area += covered * (right - left)
    return area / dbu / dbu


# WIRE SHAPES
# The path iterator gives segments and vias but skips the router's patches
# (RECT in DEF), and the decoder's getRect cannot return its offsets in
# Python. The patches are therefore placed at the decoder's point and layer,
# with their offsets read from the wire's raw code, where a patch is opcode 14
# (WOP_RECT) followed by three operands. The two counts must agree.
RAW_RECT = 14
RAW_OPCODE_MASK = 0x1F


def wire_boxes(wire):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer().getName(),
                                  (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            else:
                boxes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))

    anchors = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif code == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif code == odb.dbWireDecoder.RECT:
            anchors.append((decoder.getLayer().getName(), point))
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT:
            offsets.append([wire.getData(index + step) for step in range(4)])
    if len(anchors) != len(offsets):
        fail(f"net {wire.getNet().getName()}: {len(anchors)} patches decoded, {len(offsets)} in the raw code")
    for (layer, (x, y)), (left, bottom, right, top) in zip(anchors, offsets):
        boxes.append((layer, (x + left, y + bottom, x + right, y + top)))
    return boxes


# FIGURES OF EACH PIN
# A kit pin may give its gate area once for each layer that reaches it, so
# the largest entry of a pin counts, as in the antenna checker.
def largest(entries):
    return max((area for area, _ in entries), default=0.0)


figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
             for pin in bterm.getBPins() for box in pin.getBoxes()]
    gate = diffusion = 0.0
    net = bterm.getNet()
    if net is not None:
        if net.getWire() is not None:
            boxes += wire_boxes(net.getWire())
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            diffusion += largest(mterm.getDiffArea())
            if mterm.hasDefaultAntennaModel():
                gate += largest(mterm.getDefaultAntennaModel().getGateArea())
    lines = []
    for layer in area_layers:
        area = union_area([box for name, box in boxes if name == layer.getName()])
        if area == 0:
            continue
        kind = "ANTENNAPARTIALCUTAREA" if layer.getType() == "CUT" else "ANTENNAPARTIALMETALAREA"
        lines.append(f"    {kind} {area:.4f} LAYER {layer.getName()} ;")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
    figures[bterm.getName()] = lines

# LEF
text = open(lef_path).read()
if "ANTENNA" in text:
    fail(f"{lef_path} already has antenna figures")
written = set()


def annotate(match):
    name, body = match.group(1), match.group(2)
    if name not in figures:
        return match.group(0)
    written.add(name)
    head, port, tail = body.partition("    PORT\n")
    if not port:
        fail(f"{lef_path}: pin {name} has no PORT")
    return f"  PIN {name}\n{head}" + "\n".join(figures[name]) + f"\n{port}{tail}  END {name}\n"


text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", annotate, text, flags=re.M | re.S)
if written != set(figures):
    fail(f"{lef_path} lacks pins {', '.join(sorted(set(figures) - written)[:5])}")
with open(lef_path, "w") as channel:
    channel.write(text)

metal = sum(1 for lines in figures.values() for line in lines if "METALAREA" in line)
gates = sum(1 for lines in figures.values() if any("GATEAREA" in line for line in lines))
diffusions = sum(1 for lines in figures.values() if any("DIFFAREA" in line for line in lines))
print(f"ANTENNA {len(figures)} signal pins: {metal} metal areas, {gates} with gate area, {diffusions} with diffusion area")
