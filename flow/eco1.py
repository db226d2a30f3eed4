import collections
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

stage_dir = os.environ["STAGE_DIR"]
source_db = os.environ["INPUT_DB"]
netlist_path = os.environ["NETLIST"]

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
tcl("set_thread_count $threads")
tcl("define_corners slow fast")
tcl("foreach lib $slow_libs { read_liberty -corner slow $lib }")
tcl("foreach lib $fast_libs { read_liberty -corner fast $lib }")
tcl(f"read_db {source_db}")
if tcl("grt::have_routes") != "1":
    fail(f"{source_db} holds no global route")
tcl("source flow/rc.tcl")
tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer")
tcl("foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")

db = design.getTech().getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return tcl(f"set {name}")


def clean(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def output_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def input_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_diode(inst):
    return inst.getMaster().getType() == "CORE_ANTENNACELL"


def loads(net):
    return [iterm for iterm in input_iterms(net) if not is_diode(iterm.getInst())]


# ROUTED STATE
# Each instance's master and place, and each net's pins, as released. A net
# whose pins differ afterwards, or that touches a cell that was added, resized
# or moved, loses its wires and is routed again.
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
released_status = {inst.getName(): inst.getPlacementStatus() for inst in block.getInsts()}
released_touch = {inst.getName() for inst in block.getInsts() if inst.isDoNotTouch()}
released_net_touch = {net.getName() for net in block.getNets() if net.isDoNotTouch()}

# Fill goes first, so that new cells find free sites. It is placed again at
# the end, and comes back with the same names wherever the rows are unchanged.
tcl("remove_fillers")
tcl("global_route -start_incremental")

# SYNTHESIZED NETLIST
text = open(netlist_path).read()
module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
if module is None:
    fail(f"{netlist_path} holds no module")
body = module.group(3)
directions = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                directions[f"{name}[{bit}]"] = direction
        else:
            directions[name] = direction

cells = {}
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
for master, name, pins in instance.findall(body):
    if master in ("wire", "input", "output", "assign", "module"):
        continue
    cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)})
say(f"{netlist_path}: {len(cells)} cells, {len(directions)} port bits")

drivers = {}
for name, (master_name, pins) in cells.items():
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name} for {name}")
    for pin, net in pins.items():
        mterm = master.findMTerm(pin)
        if mterm is None:
            fail(f"{master_name} has no pin {pin}")
        if mterm.getIoType() == "OUTPUT":
            drivers[net] = (name, pin)


def sequential(name):
    return db.findMaster(cells[name][0]).isSequential()


# REGISTERS
# Registers keep their names from synthesis, so the new ones are the
# netlist's flops that the database lacks, and the removed ones the reverse.
netlist_flops = {name for name in cells if sequential(name) and not db.findMaster(cells[name][0]).isBlock()}
database_flops = {clean(inst.getName()): inst for inst in block.getInsts()
                  if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                  and "lgcp" not in inst.getMaster().getName()}
netlist_flops = {name for name in netlist_flops if "lgcp" not in cells[name][0]}
new_flops = sorted(netlist_flops - set(database_flops))
removed_flops = sorted(set(database_flops) - netlist_flops)
say(f"{len(new_flops)} new registers: {' '.join(new_flops)}")
say(f"{len(removed_flops)} removed registers: {' '.join(removed_flops)}")
if not new_flops:
    fail("the netlist has no register that the database lacks")

# FAN-IN CONES
# Each new register's D input is traced back through gates to registers and
# ports, which the database has under the same names.
cone = []
boundary = set()
pending = [cells[name][1]["D"] for name in new_flops]
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if directions.get(net) == "input":
        boundary.add(net)
        continue
    if net not in drivers:
        fail(f"net {net} in a new register's cone has no driver")
    name, _ = drivers[net]
    if sequential(name):
        boundary.add(net)
        continue
    if name not in cone:
        cone.append(name)
    master = db.findMaster(cells[name][0])
    for pin, source in cells[name][1].items():
        if master.findMTerm(pin).getIoType() == "INPUT":
            pending.append(source)
cone.sort()
say(f"fan-in cones: {len(cone)} gates, {len(boundary)} sources")

# NEW CELLS
added = []


def new_net(name, kind="SIGNAL"):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists")
    net.setSigType(kind)
    return net


def new_inst(master_name, name):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"instance {name} exists")
    added.append(inst)
    return inst


pass_through = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")


def port_net(port):
    # The port's own net runs only to its input buffer and any hold delay
    # cells. The gates take the net behind them, where the released logic
    # takes it too.
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"no port {port}")
    net = bterm.getNet()
    for _ in range(16):
        sinks = loads(net)
        if len(sinks) != 1 or not pass_through.match(sinks[0].getInst().getMaster().getName()):
            return net
        net = sinks[0].getInst().findITerm("X").getNet()
    fail(f"port {port}: no logic behind 16 buffers")


q_nets = {}


def register_net(netlist_net):
    name, pin = drivers[netlist_net]
    if name in new_flops:
        # A new register holds its word while hready is low.
        q_nets[name] = new_net(f"{name}_q")
        return q_nets[name]
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"register {name} of the netlist is not in the database")
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"register {name} has no net on {pin}")
    return iterm.getNet()


mapped = {}
for net in sorted(boundary):
    mapped[net] = port_net(net) if directions.get(net) == "input" else register_net(net)

def cone_net(netlist_net):
    if netlist_net not in mapped:
        mapped[netlist_net] = new_net("eco1_" + re.sub(r"[^\w]", "_", netlist_net).strip("_"))
    return mapped[netlist_net]


for name in cone:
    master_name, pins = cells[name]
    inst = new_inst(master_name, "eco1_" + name.strip("_"))
    for pin, net in pins.items():
        inst.findITerm(pin).connect(cone_net(net))

# Scan flops replace plain ones, as in the floorplan stage.
scan_map = dict(zip(*[iter(tcl("set scan_flop_map").split())] * 2))
sibling = database_flops["u_ahb.config_write_q"]
flops = {}
for name in new_flops:
    master_name, pins = cells[name]
    inst = new_inst(scan_map.get(master_name, master_name), escaped(name))
    inst.findITerm("D").connect(cone_net(pins["D"]))
    flops[name] = inst
    if pins.get("CLK") != "hclk" or pins.get("RESET_B") != "hresetn":
        fail(f"{name} is not clocked by hclk and reset by hresetn")

# OUTPUTS
# Each new register drives its port through the released output buffer. The
# old read multiplexer behind that buffer is left without loads and is swept
# below. The port net is renamed, because a net named like the register
# behind it reads in SPEF as a pin of that register.
emptied = []
renamed = {}
for name, inst in flops.items():
    q_net = q_nets.get(name) or new_net(f"{name}_q")
    inst.findITerm("Q").connect(q_net)
    port = cells[name][1]["Q"]
    if directions.get(port) != "output":
        fail(f"{name} does not drive a port")
    bterm = block.findBTerm(port)
    driver = output_iterms(bterm.getNet())
    if len(driver) != 1 or not pass_through.match(driver[0].getInst().getMaster().getName()):
        fail(f"port {port} has no output buffer")
    buffer_input = driver[0].getInst().findITerm("A")
    emptied.append(buffer_input.getNet())
    buffer_input.disconnect()
    buffer_input.connect(q_net)
    if bterm.getNet().getName() == port:
        bterm.getNet().rename(f"{port}_net")
        renamed[f"{port}_net"] = port

# REMOVED REGISTERS AND SCAN CHAIN
# A removed register's place in its chain is closed by joining its scan input
# net to the register that followed it.
for name in removed_flops:
    inst = database_flops[name]
    scan_in = inst.findITerm("SCD").getNet()
    q_net = inst.findITerm("Q").getNet()
    for iterm in list(q_net.getITerms()):
        if iterm.getMTerm().getName() == "SCD":
            iterm.disconnect()
            iterm.connect(scan_in)
            say(f"chain joined from {clean(scan_in.getName())} to {clean(iterm.getInst().getName())} across {name}")
    emptied += [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND", "CLOCK")]
    odb.dbInst_destroy(inst)

# DEAD GATES
# Gates whose outputs load nothing are removed, back through their inputs,
# with the antenna diodes of their nets.
removed = list(removed_flops)
kept_kinds = re.compile(r"^(RM_IHPSG13_|sg13g2_s?lgcp|sg13g2_s?df)")
pending = [net.getName() for net in emptied]
while pending:
    net = block.findNet(pending.pop())
    if net is None or net.getBTerms() or loads(net):
        continue
    for iterm in input_iterms(net):
        diode = iterm.getInst()
        removed.append(clean(diode.getName()))
        odb.dbInst_destroy(diode)
    for iterm in output_iterms(net):
        inst = iterm.getInst()
        if kept_kinds.match(inst.getMaster().getName()):
            fail(f"{clean(inst.getName())} would be swept")
        pending += [pin.getNet().getName() for pin in inst.getITerms() if pin.isInputSignal()
                    and pin.getNet() is not None and pin.getNet().getSigType() not in ("POWER", "GROUND")]
        removed.append(clean(inst.getName()))
        odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
say(f"{len(removed)} cells removed: {' '.join(sorted(removed))}")

# CLOCK, RESET AND SCAN ENABLE
# The new registers are clocked in groups of at most eight from leaf buffers
# of their own, of the released leaves' type and driven from the net that
# drives those leaves, so that no clock net goes over the fanout limit and the
# new leaves sit at the depth of the old ones. Reset and scan enable reach
# each group through a buffer of the kind that drives the released registers'
# pins, from the net one level above it.
max_fanout = int(float(setting("max_fanout")))


def source_of(pin):
    net = sibling.findITerm(pin).getNet()
    driver = output_iterms(net)
    if len(driver) != 1 or not pass_through.match(driver[0].getInst().getMaster().getName()):
        fail(f"{pin} of {sibling.getName()} is not driven by a buffer")
    buffer = driver[0].getInst()
    return buffer.getMaster().getName(), buffer.findITerm("A").getNet()


tree = {pin: source_of(pin) for pin in ("CLK", "RESET_B", "SCE")}
kinds = {"CLK": ("clock", "CLOCK"), "RESET_B": ("reset", "SIGNAL"), "SCE": ("scan_enable", "SIGNAL")}
group_count = -(-len(flops) // max_fanout)
ordered = [flops[name] for name in sorted(flops, key=lambda name: int(re.search(r"\d+", name).group()))]
size = -(-len(ordered) // group_count)
groups = [ordered[index * size:(index + 1) * size] for index in range(group_count)]
group_buffers = []
for index, members in enumerate(groups):
    buffers = []
    for pin, (master_name, source) in tree.items():
        kind, sig_type = kinds[pin]
        buffer = new_inst(master_name, f"eco1_{kind}_buffer_{index}")
        net = new_net(f"eco1_{kind}_{index}", sig_type)
        buffer.findITerm("A").connect(source)
        buffer.findITerm("X").connect(net)
        for inst in members:
            inst.findITerm(pin).connect(net)
        buffers.append(buffer)
    group_buffers.append(buffers)
    say(f"group {index}: {len(members)} registers on {' '.join(buffer.getName() for buffer in buffers)}")
tcl("global_connect")

# FIRST PLACES
# Each new cell starts at the mean of the pins that its nets reach, repeated
# until the new cells settle, and is then legalized with every released cell
# locked.
def centre(iterm_or_bterm):
    box = iterm_or_bterm.getBBox()
    return box.xCenter(), box.yCenter()


added_ids = {inst.getId() for inst in added}
position = {}
for inst in added:
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.getInst().getId() not in added_ids:
                points.append(centre(other))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                points.append((box.xCenter(), box.yCenter()))
    position[inst.getId()] = points
anchors = {key: points for key, points in position.items()}
core = block.getCoreArea()
places = {inst.getId(): (core.xCenter(), core.yCenter()) for inst in added}
for key, points in anchors.items():
    if points:
        places[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
neighbours = collections.defaultdict(list)
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        neighbours[inst.getId()] += [other.getInst().getId() for other in net.getITerms()
                                     if other.getInst().getId() in added_ids and other.getInst().getId() != inst.getId()]
for _ in range(50):
    for inst in added:
        key = inst.getId()
        points = anchors[key] + [places[other] for other in neighbours[key]]
        if points:
            places[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
for inst in added:
    x, y = places[inst.getId()]
    inst.setLocation(int(x) - inst.getMaster().getWidth() // 2, int(y) - inst.getMaster().getHeight() // 2)
    inst.setPlacementStatus("PLACED")


def legalize(movable=None):
    locked = []
    names = None if movable is None else {inst.getName() for inst in movable}
    for inst in block.getInsts():
        fixed = inst.getName() in released_status if names is None else inst.getName() not in names
        if fixed and inst.getPlacementStatus() in ("PLACED", "FIRM"):
            locked.append((inst, inst.getPlacementStatus()))
            inst.setPlacementStatus("LOCKED")
    tcl("set_placement_padding -global -left $place_pad_detail -right $place_pad_detail")
    tcl("detailed_placement")
    for inst, status in locked:
        inst.setPlacementStatus(status)
    tcl("check_placement -verbose")


legalize()
for inst in added:
    x, y = inst.getLocation()
    say(f"placed {inst.getName()} {inst.getMaster().getName()} at {x / dbu:.2f} {y / dbu:.2f}")

# CHAIN
# The new registers join the end of the chain of the released AHB registers,
# in rows from the south and west to east, ahead of its scan output buffer.
last = sibling
for _ in range(1000):
    following = [iterm for iterm in last.findITerm("Q").getNet().getITerms() if iterm.getMTerm().getName() == "SCD"]
    if not following:
        break
    last = following[0].getInst()
tail = last.findITerm("Q").getNet()
scan_out = [iterm for iterm in loads(tail) if pass_through.match(iterm.getInst().getMaster().getName())
            and any(bterm.getName().startswith("scan_out") for bterm in iterm.getInst().findITerm("X").getNet().getBTerms())]
if len(scan_out) != 1:
    fail(f"the chain through {clean(sibling.getName())} ends at {clean(last.getName())} with no scan output buffer")
band = 20 * dbu
chain = sorted(flops.values(), key=lambda inst: (inst.getLocation()[1] // band, inst.getLocation()[0]))
previous = tail
for inst in chain:
    inst.findITerm("SCD").connect(previous)
    previous = inst.findITerm("Q").getNet()
scan_out[0].disconnect()
scan_out[0].connect(previous)
say(f"chain after {clean(last.getName())}: {' '.join(clean(inst.getName()) for inst in chain)} to "
    f"{clean(scan_out[0].getInst().getName())}")

# TOUCHED NETS
# A net loses its wires when its pins changed or when it reaches a new cell.
def touched():
    added_names = {inst.getName() for inst in added}
    nets = []
    for name, pins in net_pins().items():
        if released_pins.get(renamed.get(name, name)) != pins or any(inst in added_names for inst, _ in pins):
            net = block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            nets.append(name)
    return nets


touched_nets = set(touched())

# PARASITICS
# The changed block is extracted as the released flow's repair stage does it.
# Touched nets have lost their wires and fall back on placement estimates,
# which come first, and every other net is timed on its routed parasitics.
# Extraction reorders every wire it reads and drops the router's patches, so
# it runs on a copy of the database in a session of its own.
odb.write_db(db, f"{stage_dir}/edited.odb")
result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "flow/extract.tcl"],
                        env=dict(os.environ, INPUT_DB=f"{stage_dir}/edited.odb", SPEF_PREFIX=f"{stage_dir}/edited"),
                        capture_output=True, text=True)
if result.returncode != 0:
    fail(f"extraction: {result.stdout[-2000:]} {result.stderr[-2000:]}")
tcl("estimate_parasitics -placement")
tcl("set ::clock_tree_built 1")
tcl("source flow/constraints.tcl")
tcl(f"read_corner_spefs {stage_dir}/edited")

# REPAIR
# Only what the change touched may be repaired: every released cell and every
# net whose pins are unchanged is marked dont_touch for the repair. scan_en is
# left free, as in the released flow, so that shift paths get hold repair too.
added_names = {inst.getName() for inst in added}
for inst in block.getInsts():
    if inst.getName() not in added_names:
        inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName() not in touched_nets and net.getSigType() not in ("POWER", "GROUND"):
        net.setDoNotTouch(True)
say(f"{len(added)} cells added, {len(touched_nets)} nets touched before repair")

new_endpoints = "[get_pins -of_objects [get_cells {hrdata*}] -filter {direction == input}]"
tcl(f"report_checks -path_delay min_max -through {new_endpoints} -format end -digits 3")
tcl("unset_case_analysis [get_ports scan_en]")
tcl("repair_design -slew_margin $slew_margin -cap_margin $cap_margin")
tcl("repair_timing -setup -setup_margin 0.3 -repair_tns 100")
tcl("repair_timing -hold -hold_margin 0.1 -setup_margin 0.3")
tcl("set_case_analysis 0 [get_ports scan_en]")

repaired = [inst for inst in block.getInsts()
            if inst.getName() not in released_places and inst.getName() not in added_names
            and inst.getMaster().getType() != "CORE_SPACER"]
for inst in repaired:
    inst.rename(f"eco1_{inst.getName()}")
    added.append(inst)
say(f"repair added {len(repaired)} cells: {' '.join(inst.getName() for inst in repaired)}")
added_names = {inst.getName() for inst in added}
legalize()

for inst in block.getInsts():
    inst.setDoNotTouch(inst.getName() in released_touch)
for net in block.getNets():
    net.setDoNotTouch(renamed.get(net.getName(), net.getName()) in released_net_touch)
tcl(f"report_checks -path_delay min_max -through {new_endpoints} -format end -digits 3")
tcl("report_worst_slack -max -digits 3")
tcl("report_worst_slack -min -digits 3")

changed_places = {name for name, place in placement_state().items()
                  if name in released_places and released_places[name] != place}
if changed_places:
    fail(f"released cells moved or resized: {' '.join(sorted(changed_places)[:20])}")
rerouted = touched()
say(f"{len(rerouted)} nets to route: {' '.join(clean(name) for name in sorted(rerouted))}")

# NEIGHBOURS
# A released wire on Metal1 or Metal2, or a Via1, that crosses a pin of a new
# cell leaves the router no access to that pin, so such a net is routed again
# with the changed ones. The wires are read from the database, with each
# segment at its layer's width.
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


access_layers = {"Metal1", "Via1", "Metal2"}
clearance = int(0.4 * dbu)
new_pins = []
for inst in added:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            box = iterm.getBBox()
            new_pins.append((box.xMin() - clearance, box.yMin() - clearance,
                             box.xMax() + clearance, box.yMax() + clearance))
area = (min(box[0] for box in new_pins), min(box[1] for box in new_pins),
        max(box[2] for box in new_pins), max(box[3] for box in new_pins))


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


blocking = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    if any(layer in access_layers and overlaps(shape, area) and any(overlaps(shape, pin) for pin in new_pins)
           for layer, shape in wire_shapes(wire)):
        blocking.append(net.getName())
for name in blocking:
    odb.dbWire_destroy(block.findNet(name).getWire())
rerouted += blocking
say(f"{len(blocking)} neighbours cross the pins of new cells and are routed again: "
    f"{' '.join(clean(name) for name in sorted(blocking))}")
odb.write_db(db, f"{stage_dir}/repaired.odb")

# ROUTING
tcl(f"global_route -end_incremental -congestion_report_file {stage_dir}/congestion.rpt")
route_options = f"-output_drc {stage_dir}/drc.rpt -drc_report_iter_step 10 -verbose 1"


def detailed_route():
    # The router reads back wires of its own that it then rejects (DRT-1010 on
    # short jogs at the SRAM pin edges and ports, a few dozen nets in each
    # batch it reaches), and stops. So the released nets are held out of its
    # sight for the route: each has its wire detached, its guides set aside
    # and its cell pins disconnected (a port left without its net crashes the
    # router), and their shapes around the nets to route stand as
    # obstructions. Marked special instead, the held nets left pins
    # without a preferred access point, and the router stopped (DRT-0300).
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
    # The slice registers and their nets carry dont_touch, which bars any
    # disconnection, so the marks are lifted for the route and set again.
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
# repair_antennas, run on a routed block, removed the wires of 33,000 nets
# that it did not repair, so the diodes are placed here instead: one beside
# each pin that check_antennas reports as violated, and the net is routed
# again.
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


for round in range(int(setting("antenna_rounds"))):
    violations = antenna_violations()
    if not violations:
        break
    diodes = []
    for index, (name, (inst_name, pin_name)) in enumerate(violations):
        net = block.findNet(name)
        inst = block.findInst(inst_name)
        if net is None or inst is None:
            fail(f"antenna report names {name} and {inst_name}, which the database lacks")
        diode = new_inst(setting("antenna_cell"), f"eco1_antenna_{round}_{index}")
        diode.findITerm("A").connect(net)
        diode.setLocation(*inst.getLocation())
        diode.setPlacementStatus("PLACED")
        diodes.append(diode)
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
