import sys

import odb

# CHIP GRID
# The chip's TopMetal2 straps run east-west over the block, one VDD and one
# VSS strap in every pitch. The chip places the block, so the phase is not
# known here, and the platform's own offset from the south die edge stands in.
PITCH = 75.6        # um, between two straps of one net
WIDTH = 2.2         # um
OFFSET = {"VDD": 13.6, "VSS": 13.6 + PITCH / 2}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python scripts/feed_points.py DATABASE OUTPUT")
    source, target = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    lines = [
        f"# Written by scripts/feed_points.py from {source}. The block's TopMetal1",
        f"# supply pins are fed where the chip's TopMetal2 straps cross them, {WIDTH} um",
        f"# wide at a pitch of {PITCH} um for each net (interface note, section Supply).",
        "[power.sources]",
    ]
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        straps = []
        for bterm in net.getBTerms() if net else []:
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() == "TopMetal1" and box.getDY() > box.getDX():
                        straps.append(box)
        if not straps:
            sys.exit(f"feed_points: {name} has no upright TopMetal1 pin in {source}")
        points = []
        y = die.yMin() + round(OFFSET[name] * dbu)
        while y <= die.yMax():
            for box in sorted(straps, key=lambda box: box.xMin()):
                if box.yMin() <= y - round(WIDTH * dbu / 2) and y + round(WIDTH * dbu / 2) <= box.yMax():
                    points.append(((box.xMin() + box.xMax()) / 2 / dbu, y / dbu))
            y += round(PITCH * dbu)
        print(f"FEED {name}: {len(straps)} TopMetal1 straps, {len(points)} crossings")
        lines.append(f"{name} = [")
        lines += [f'  ["TopMetal1", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")


main()
