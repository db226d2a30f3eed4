import os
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
max_fanout = int(settings.number("max_fanout"))
reach = 50 * dbu

# Synthesis leaves a tie cell on every constant pin, most of them on the
# reset pins of flops without a reset. Neighbouring pins of one level share a
# tie cell here, at most max_fanout of them within reach of the first.
for master_name in (settings.list("tie_high")[0], settings.list("tie_low")[0]):
    loads = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name or inst.isFixed():
            continue
        net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                loads.append(iterm)
    before = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == master_name)

    def key(iterm):
        x, y = iterm.getInst().getLocation()
        return (y // reach, x)

    groups = []
    for iterm in sorted(loads, key=key):
        x, y = iterm.getInst().getLocation()
        if groups and len(groups[-1]) < max_fanout:
            first_x, first_y = groups[-1][0].getInst().getLocation()
            if abs(x - first_x) + abs(y - first_y) <= reach:
                groups[-1].append(iterm)
                continue
        groups.append([iterm])

    for group in groups:
        shared = group[0].getNet()
        keeper = [iterm for iterm in shared.getITerms() if iterm.isOutputSignal()][0].getInst()
        for iterm in group[1:]:
            old_net = iterm.getNet()
            if old_net == shared:
                continue
            old_tie = [i for i in old_net.getITerms() if i.isOutputSignal()][0].getInst()
            iterm.disconnect()
            iterm.connect(shared)
            if len(old_net.getITerms()) == 1:
                odb.dbInst_destroy(old_tie)
                odb.dbNet_destroy(old_net)
        xs = [iterm.getInst().getLocation()[0] for iterm in group]
        ys = [iterm.getInst().getLocation()[1] for iterm in group]
        keeper.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
        keeper.setPlacementStatus("PLACED")
    after = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == master_name)
    print(f"TIES {master_name}: {before} cells for {len(loads)} pins, now {after}")

odb.write_db(db, target)
