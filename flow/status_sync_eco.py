import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

stage_dir = os.environ["STAGE_DIR"]
source_db = os.environ["INPUT_DB"]
netlist_path = os.environ["NETLIST"]
grade_settings = os.environ.get("GRADE_SETTINGS", "")
prefix = "eco2"

tech = Tech()
design = Design(tech)


def tcl(command):
    # evalTclString does not raise on a Tcl error, so every command is caught
    # here and an error stops the stage.
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    if design.evalTclString("set ::eco_status") == "1":
        print(f"ECO error: {command}: {design.evalTclString('set ::eco_result')}", flush=True)
        sys.exit(1)
    return design.evalTclString("set ::eco_result")


def say(message):
    print(f"ECO {message}", flush=True)


def fail(message):
    print(f"ECO error: {message}", flush=True)
    sys.exit(1)


# LIBRARIES AND DATABASE
tcl("source flow/settings.tcl")
if grade_settings:
    tcl(f"source {grade_settings}")
tcl("set_thread_count $threads")
tcl("define_corners slow fast")
tcl("foreach lib $slow_libs { read_liberty -corner slow $lib }")
tcl("foreach lib $fast_libs { read_liberty -corner fast $lib }")
tcl(f"read_db {source_db}")
if tcl("grt::have_routes") != "1":
    fail(f"{source_db} holds no global route")
tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer")
tcl("foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")

db = design.getTech().getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tie_master_name, tie_pin = tcl("set tie_high").split()
max_fanout = int(float(tcl("set max_fanout")))


def clean(name):
    return name.replace("\\", "")


def output_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def input_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_diode(inst):
    return inst.getMaster().getType() == "CORE_ANTENNACELL"


def loads(net):
    return [iterm for iterm in input_iterms(net) if not is_diode(iterm.getInst())]


# ROUTED STATE
def placement_state():
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
            for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"}


def net_pins():
    pins = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins[net.getName()] = sorted((iterm.getInst().getName(), iterm.getMTerm().getName())
                                     for iterm in net.getITerms())
    return pins


released_places = placement_state()
released_pins = net_pins()

tcl("remove_fillers")
tcl("global_route -start_incremental")

# SYNTHESIZED NETLIST
# The changed registers are those whose reset pin the new netlist ties high
# and the database does not. Registers keep their names from synthesis.
text = open(netlist_path).read()
module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
if module is None:
    fail(f"{netlist_path} holds no module")
cells = {}
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
for master, name, pins in instance.findall(module.group(3)):
    if master in ("wire", "input", "output", "assign", "module"):
        continue
    cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)})
say(f"{netlist_path}: {len(cells)} cells")

tie_nets = {pins[tie_pin] for master, pins in cells.values() if master == tie_master_name}


def netlist_reset_tied(name):
    net = cells[name][1].get("RESET_B")
    return net in tie_nets or net in ("1'h1", "1'b1")


def database_reset_tied(inst):
    net = inst.findITerm("RESET_B").getNet()
    return net is not None and any(iterm.getInst().getMaster().getName() == tie_master_name
                                   for iterm in output_iterms(net))


netlist_flops = {name for name, (master, pins) in cells.items()
                 if "RESET_B" in pins and db.findMaster(master) is not None
                 and db.findMaster(master).isSequential() and "lgcp" not in master}
database_flops = {clean(inst.getName()): inst for inst in block.getInsts()
                  if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                  and inst.findITerm("RESET_B") is not None and "lgcp" not in inst.getMaster().getName()}
if netlist_flops != set(database_flops):
    missing = sorted(netlist_flops ^ set(database_flops))
    fail(f"the netlist and the database differ in {len(missing)} registers: {' '.join(missing[:20])}")
changed = sorted(name for name in netlist_flops if netlist_reset_tied(name) != database_reset_tied(database_flops[name]))
for name in changed:
    if not netlist_reset_tied(name):
        fail(f"{name} gains a reset in the netlist, which this stage does not do")
say(f"{len(changed)} registers lose their reset: {' '.join(changed)}")
if not changed:
    fail("no register changes its reset")

# TIE CELLS
# Neighbouring reset pins share a tie cell, at most max_fanout of them within
# 50 um of the first, as in the release's tie stage.
added = []
reach = 50 * dbu
old_reset_nets = {}
flops = sorted((database_flops[name] for name in changed), key=lambda inst: (inst.getLocation()[1] // reach,
                                                                          inst.getLocation()[0]))
groups = []
for inst in flops:
    x, y = inst.getLocation()
    if groups and len(groups[-1]) < max_fanout:
        first_x, first_y = groups[-1][0].getLocation()
        if abs(x - first_x) + abs(y - first_y) <= reach:
            groups[-1].append(inst)
            continue
    groups.append([inst])

tie_master = db.findMaster(tie_master_name)
for index, members in enumerate(groups):
    tie = odb.dbInst_create(block, tie_master, f"{prefix}_status_tie_{index}")
    net = odb.dbNet_create(block, f"{prefix}_status_high_{index}")
    if tie is None or net is None:
        fail(f"tie cell or net {index} exists")
    tie.findITerm(tie_pin).connect(net)
    for inst in members:
        reset = inst.findITerm("RESET_B")
        old_reset_nets[clean(inst.getName())] = reset.getNet().getName()
        reset.disconnect()
        reset.connect(net)
    x = sum(inst.getLocation()[0] for inst in members) // len(members)
    y = sum(inst.getLocation()[1] for inst in members) // len(members)
    tie.setLocation(x, y)
    tie.setPlacementStatus("PLACED")
    added.append(tie)
    say(f"tie {tie.getName()} on {' '.join(clean(inst.getName()) for inst in members)}")
for name, net in sorted(old_reset_nets.items()):
    say(f"{name} leaves {clean(net)}")
tcl("global_connect")

# RESET BUFFERS LEFT WITHOUT LOADS
removed = []
pending = sorted(set(old_reset_nets.values()))
while pending:
    net = block.findNet(pending.pop())
    if net is None or net.getBTerms() or loads(net):
        continue
    for iterm in input_iterms(net):
        removed.append(clean(iterm.getInst().getName()))
        odb.dbInst_destroy(iterm.getInst())
    for iterm in output_iterms(net):
        inst = iterm.getInst()
        if not re.match(r"^sg13g2_(buf|inv)_\d+$", inst.getMaster().getName()):
            fail(f"{clean(inst.getName())} would be swept")
        pending += [pin.getNet().getName() for pin in inst.getITerms() if pin.isInputSignal()
                    and pin.getNet() is not None and pin.getNet().getSigType() not in ("POWER", "GROUND")]
        removed.append(clean(inst.getName()))
        odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
say(f"{len(removed)} cells removed: {' '.join(sorted(removed))}")


def legalize(movable):
    names = {inst.getName() for inst in movable}
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in names and inst.getPlacementStatus() in ("PLACED", "FIRM"):
            locked.append((inst, inst.getPlacementStatus()))
            inst.setPlacementStatus("LOCKED")
    tcl("set_placement_padding -global -left $place_pad_detail -right $place_pad_detail")
    tcl("detailed_placement")
    for inst, status in locked:
        inst.setPlacementStatus(status)
    tcl("check_placement -verbose")


legalize(added)
for inst in added:
    x, y = inst.getLocation()
    say(f"placed {inst.getName()} {inst.getMaster().getName()} at {x / dbu:.2f} {y / dbu:.2f}")
changed_places = {name for name, place in placement_state().items()
                  if name in released_places and released_places[name] != place}
if changed_places:
    fail(f"released cells moved or resized: {' '.join(sorted(changed_places)[:20])}")


# TOUCHED NETS
def touched():
    added_names = {inst.getName() for inst in added}
    nets = []
    for name, pins in net_pins().items():
        if released_pins.get(name) != pins or any(inst in added_names for inst, _ in pins):
            net = block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            nets.append(name)
    return nets


rerouted = touched()
say(f"{len(rerouted)} nets to route: {' '.join(clean(name) for name in sorted(rerouted))}")


# NEIGHBOURS
# A released wire on Metal1 or Metal2, or a Via1, that crosses a pin of a new
# cell leaves the router no access to that pin, so such a net is routed again
# with the changed ones.
def wire_shapes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None:
                half = layer.getWidth() // 2
                yield layer.getName(), (min(x, point[0]) - half, min(y, point[1]) - half,
                                        max(x, point[0]) + half, max(y, point[1]) + half)
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA) and point is not None:
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                yield box.getTechLayer().getName(), (box.xMin() + point[0], box.yMin() + point[1],
                                                     box.xMax() + point[0], box.yMax() + point[1])
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


access_layers = {"Metal1", "Via1", "Metal2"}
clearance = int(0.4 * dbu)
new_pins = []
for inst in added:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            box = iterm.getBBox()
            new_pins.append((box.xMin() - clearance, box.yMin() - clearance,
                             box.xMax() + clearance, box.yMax() + clearance))
blocking = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    if any(layer in access_layers and any(overlaps(shape, pin) for pin in new_pins)
           for layer, shape in wire_shapes(wire)):
        blocking.append(net.getName())
for name in blocking:
    odb.dbWire_destroy(block.findNet(name).getWire())
rerouted += blocking
say(f"{len(blocking)} neighbours cross the pins of new cells and are routed again: "
    f"{' '.join(clean(name) for name in sorted(blocking))}")
odb.write_db(db, f"{stage_dir}/edited.odb")

# ROUTING
tcl(f"global_route -end_incremental -congestion_report_file {stage_dir}/congestion.rpt")
route_options = f"-output_drc {stage_dir}/drc.rpt -drc_report_iter_step 10 -verbose 1"


def detailed_route():
    # The router reads back wires of its own that it then rejects (DRT-1010 on
    # short jogs at the SRAM pin edges and ports), and stops. So the released
    # nets are held out of its sight for the route: each has its wire
    # detached, its guides set aside and its cell pins disconnected, and their
    # shapes around the nets to route stand as obstructions.
    pins = [iterm.getBBox() for name in rerouted if block.findNet(name) is not None
            for iterm in block.findNet(name).getITerms()]
    margin = 40 * dbu
    window = [min(box.xMin() for box in pins) - margin, min(box.yMin() for box in pins) - margin,
              max(box.xMax() for box in pins) + margin, max(box.yMax() for box in pins) + margin]
    tcl(f"write_def {stage_dir}/held.def")
    command = [os.environ.get("KLAYOUT_PYTHON", "python3"), "flow/held_shapes.py", f"{stage_dir}/held.def",
               f"{stage_dir}/held.txt", *map(str, window)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.strip(), flush=True)
    if result.returncode != 0:
        fail(f"held_shapes.py: {result.stderr.strip()[-2000:]}")
    technology = db.getTech()
    obstructions = []
    for line in open(f"{stage_dir}/held.txt"):
        layer, *box = line.split()
        obstructions.append(odb.dbObstruction_create(block, technology.findLayer(layer), *map(int, box)))
    # dont_touch bars any disconnection, so the marks are lifted for the route
    # and set again.
    touch_insts = [inst for inst in block.getInsts() if inst.isDoNotTouch()]
    touch_nets = [net for net in block.getNets() if net.isDoNotTouch()]
    for item in touch_insts + touch_nets:
        item.setDoNotTouch(False)
    held = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
        terms = list(net.getITerms())
        wire.detach()
        net.clearGuides()
        for term in terms:
            term.disconnect()
        held.append((net, wire, guides, terms))
    say(f"{len(held)} nets held with {len(obstructions)} obstructions in the window {window}")

    tcl(f"detailed_route {route_options}")

    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    for net, wire, guides, terms in held:
        for term in terms:
            term.connect(net)
        wire.attach(net)
        for layer, via_layer, box, congested, connected, jumper in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsConnectedToTerm(connected)
            guide.setIsJumper(jumper)
    for item in touch_insts + touch_nets:
        item.setDoNotTouch(True)
    wired = sum(1 for net in block.getNets() if net.getWire() is not None and not net.isSpecial())
    say(f"{wired} nets have wires after the route")


detailed_route()
odb.write_db(db, f"{stage_dir}/routed.odb")


# ANTENNAS
# A diode goes beside each pin that check_antennas reports, and its net is
# routed again.
def antenna_violations():
    tcl(f"check_antennas -report_file {stage_dir}/antenna.rpt")
    violations = []
    net = pin = None
    for line in open(f"{stage_dir}/antenna.rpt"):
        found = re.match(r"Net: (\S+)", line)
        if found:
            net = found.group(1)
        found = re.match(r"\s+Pin: +(\S+)/(\S+) ", line)
        if found:
            pin = (found.group(1), found.group(2))
        if "(VIOLATED)" in line and (net, pin) not in violations:
            violations.append((net, pin))
    return violations


for round in range(int(tcl("set antenna_rounds"))):
    violations = antenna_violations()
    if not violations:
        break
    diodes = []
    for index, (name, (inst_name, pin_name)) in enumerate(violations):
        net = block.findNet(name)
        inst = block.findInst(inst_name)
        if net is None or inst is None:
            fail(f"antenna report names {name} and {inst_name}, which the database lacks")
        diode = odb.dbInst_create(block, db.findMaster(tcl("set antenna_cell")), f"{prefix}_antenna_{round}_{index}")
        diode.findITerm("A").connect(net)
        diode.setLocation(*inst.getLocation())
        diode.setPlacementStatus("PLACED")
        diodes.append(diode)
        added.append(diode)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        rerouted.append(name)
        say(f"diode {diode.getName()} on {name} beside {inst_name}/{pin_name}")
    tcl("global_connect")
    legalize(diodes)
    detailed_route()
if antenna_violations():
    fail("antenna violations remain")

# FILL
tcl("filler_placement $fill_cells")
tcl("global_connect")
tcl("check_placement -verbose")
if tcl("design_is_routed -verbose") != "1":
    fail("unrouted nets remain")

# RECORD
final_places = placement_state()
with open(f"{stage_dir}/changes.txt", "w") as channel:
    for name in sorted(set(final_places) - set(released_places)):
        channel.write(f"added {clean(name)} {final_places[name][0]}\n")
    for name in sorted(set(released_places) - set(final_places)):
        channel.write(f"removed {clean(name)} {released_places[name][0]}\n")
    for name in sorted(set(rerouted)):
        channel.write(f"routed {clean(name)}\n")
odb.write_db(db, f"{stage_dir}/acq.odb")
say("done")
