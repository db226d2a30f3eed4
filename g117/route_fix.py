import os
import subprocess
import sys

import odb
from openroad import Design, Tech

stage_dir = os.environ["STAGE_DIR"]
source_db = os.environ["INPUT_DB"]

tech = Tech()
design = Design(tech)


def tcl(command):
    # evalTclString does not raise on a Tcl error, so every command is caught
    # here and an error stops the stage.
    design.evalTclString(f"set ::fix_status [catch {{{command}}} ::fix_result]")
    if design.evalTclString("set ::fix_status") == "1":
        print(f"FIX error: {command}: {design.evalTclString('set ::fix_result')}", flush=True)
        sys.exit(1)
    return design.evalTclString("set ::fix_result")


def say(message):
    print(f"FIX {message}", flush=True)


def fail(message):
    print(f"FIX error: {message}", flush=True)
    sys.exit(1)


# DATABASE
tcl("source flow/settings.tcl")
tcl("set_thread_count $threads")
tcl(f"read_db {source_db}")
if tcl("grt::have_routes") != "1":
    fail(f"{source_db} holds no global route")
tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer")
tcl("foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
db = design.getTech().getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# NETS TO ROUTE AGAIN
# The nets are given on the command line. A second pass in the same session
# found no wire to hold, so each pass runs in a session of its own.
names = sys.argv[1:]
if not names:
    fail("no net to route again")


def route_again(names, run):
    nets = [block.findNet(name) for name in names]
    if None in nets:
        fail(f"the database has no net {names[nets.index(None)]}")
    tcl("global_route -start_incremental")
    for net in nets:
        if net.getWire() is None:
            fail(f"{net.getName()} has no wire")
        odb.dbWire_destroy(net.getWire())
    tcl(f"global_route -end_incremental -congestion_report_file {stage_dir}/congestion{run}.rpt")

    # HELD NETS
    # The router rejects some of its own wires when it reads the routed block
    # back (DRT-1010), as in release 1.1's ECO, so every other net is held out of
    # its sight: wire detached, guides set aside and cell pins disconnected, with
    # its shapes around the nets to route standing as obstructions.
    pins = [iterm.getBBox() for net in nets for iterm in net.getITerms()]
    margin = 40 * dbu
    window = [min(box.xMin() for box in pins) - margin, min(box.yMin() for box in pins) - margin,
              max(box.xMax() for box in pins) + margin, max(box.yMax() for box in pins) + margin]
    tcl(f"write_def {stage_dir}/held{run}.def")
    command = [os.environ.get("KLAYOUT_PYTHON", "python3"), "flow/held_shapes.py", f"{stage_dir}/held{run}.def",
               f"{stage_dir}/held{run}.txt", *map(str, window)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.strip(), flush=True)
    if result.returncode != 0:
        fail(f"held_shapes.py: {result.stderr.strip()[-2000:]}")
    obstructions = []
    for line in open(f"{stage_dir}/held{run}.txt"):
        layer, *box = line.split()
        obstructions.append(odb.dbObstruction_create(block, db.getTech().findLayer(layer), *map(int, box)))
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

    # ROUTE
    tcl(f"detailed_route -output_drc {stage_dir}/drc{run}.rpt -verbose 1")
    if "violation type" in open(f"{stage_dir}/drc{run}.rpt").read():
        fail(f"the router left violations, see {stage_dir}/drc{run}.rpt")
    for net in nets:
        if net.getWire() is None:
            fail(f"{net.getName()} was not routed")

    # RESTORE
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


route_again(names, 0)
nets = [block.findNet(name) for name in names]

tcl(f"check_antennas -report_file {stage_dir}/antenna.rpt")
for net in nets:
    if net.getName() in open(f"{stage_dir}/antenna.rpt").read():
        fail(f"{net.getName()} breaks an antenna rule after the route")
    say(f"{net.getName()} routed again, {net.getWire().getLength() / dbu:.1f} um")
if tcl("design_is_routed -verbose") != "1":
    fail("unrouted nets remain")
odb.write_db(db, f"{stage_dir}/acq.odb")
say(f"routed again: {' '.join(names)}")
