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
band = 60 * dbu
tie_masters = {settings.list("tie_high")[0], settings.list("tie_low")[0]}


def clean(name):
    return name.replace("\\", "")


def output_pin(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(inst):
    # Follows CLK back through clock gates to the clock port.
    net = inst.findITerm("CLK").getNet()
    for _ in range(8):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        gate = driver(net)
        if gate is None or gate.getInst().findITerm("CLK") is None:
            return None
        net = gate.getInst().findITerm("CLK").getNet()
    return None


# FLOPS BY CLOCK
domains = {}
for inst in block.getInsts():
    if inst.findITerm("SCD") is None:
        continue
    clock = clock_source(inst)
    if clock is None:
        sys.exit(f"stitch_scan: {clean(inst.getName())} has no clock from a port")
    domains.setdefault(clock, []).append(inst)

chains = [("clk_acq", int(settings.number("scan_chains_acq"))),
          ("hclk", int(settings.number("scan_chains_hclk")))]
if set(domains) != {clock for clock, _ in chains}:
    sys.exit(f"stitch_scan: flops on clocks {sorted(domains)}")


def serpentine(inst):
    # Rows of flops band by band from the south, west to east in even bands
    # and back in odd ones, so that each link is short.
    x, y = inst.getLocation()
    row = y // band
    return (row, x if row % 2 == 0 else -x)


def branch(inst):
    # The clock tree balances each gate's branch apart from the others, and
    # the pin registers of an SRAM wrapper get a subtree of their own. A hop
    # between two branches loses hold from the global route to extraction, so
    # each branch is stitched in one piece.
    if inst.isFixed():
        return "slices " + clean(inst.getName()).rsplit(".", 1)[0]
    return clean(inst.findITerm("CLK").getNet().getName())


def branch_order(flops):
    groups = {}
    for inst in flops:
        groups.setdefault(branch(inst), []).append(inst)
    ordered = []
    for name in sorted(groups, key=lambda name: min(serpentine(inst) for inst in groups[name])):
        ordered += sorted(groups[name], key=serpentine)
    return ordered, len(groups)


def set_port_net(name, net):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"stitch_scan: no port {name}")
    old = bterm.getNet()
    if old is not None and old != net:
        # The RTL ties scan_out low. That tie cell goes with the old net.
        source_pin = driver(old)
        if source_pin is not None and source_pin.getInst().getMaster().getName() not in tie_masters:
            sys.exit(f"stitch_scan: {name} is driven by {clean(source_pin.getInst().getName())}")
        bterm.disconnect()
        if source_pin is not None and len(old.getITerms()) == 1:
            odb.dbInst_destroy(source_pin.getInst())
        if not old.getITerms() and not old.getBTerms():
            odb.dbNet_destroy(old)
    bterm.connect(net)


def q_net(inst):
    q = inst.findITerm("Q")
    if q.getNet() is None:
        net = odb.dbNet_create(block, f"scan_{clean(inst.getName())}")
        q.connect(net)
    return q.getNet()


chain = 0
for clock, count in chains:
    flops, branches = branch_order(domains[clock])
    for part in range(count):
        members = flops[part * len(flops) // count:(part + 1) * len(flops) // count]

        # A chain must not end on the first stage of a synchronizer.
        if members[-1].getName().endswith("stage1_q") and len(members) > 1:
            members[-1], members[-2] = members[-2], members[-1]

        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None:
            sys.exit(f"stitch_scan: no port scan_in[{chain}]")
        if scan_in.getNet() is None:
            scan_in.connect(odb.dbNet_create(block, f"scan_in[{chain}]"))
        previous = scan_in.getNet()
        length = 0
        last = None
        crossings = sum(1 for one, other in zip(members, members[1:]) if branch(one) != branch(other))
        for inst in members:
            scd = inst.findITerm("SCD")
            scd.disconnect()
            scd.connect(previous)
            if last is not None:
                length += abs(inst.getLocation()[0] - last[0]) + abs(inst.getLocation()[1] - last[1])
            last = inst.getLocation()
            previous = q_net(inst)
        set_port_net(f"scan_out[{chain}]", previous)
        print(f"SCAN chain {chain} on {clock}: {len(members)} flops, {length / dbu / 1000:.1f} mm of links, "
              f"{crossings} hops between {branches} clock branches")
        chain += 1

odb.write_db(db, target)
