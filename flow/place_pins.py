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
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return int(round(value * dbu))


def macro_box(wrapper):
    inst = block.findInst(f"{wrapper}.u_macro")
    if inst is None:
        sys.exit(f"place_pins: no macro {wrapper}.u_macro")
    return inst.getBBox()


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def port_key(name):
    match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# EDGE SEGMENTS
# Each interface enters where its logic sits: samples beside the capture logic
# in the control channel, the channel manager beside the result queue, the
# engine's clock and the scan ports between u_snap and u_code, and the AHB
# slave east of u_code.
snap = macro_box("u_snap")
code = macro_box("u_code")
west_bank = macro_box("u_lane0.u_work1")
east_bank = macro_box("u_lane1.u_work1")
groups = [
    ("west", snap.yMax(), west_bank.yMin(), ["smp_valid", "smp_data[*]"]),
    ("east", core.yMin(), east_bank.yMax(),
     ["cm_req_valid", "cm_req_ready", "cm_req_data[*]", "cm_res_valid", "cm_res_ready", "cm_res_data[*]"]),
    ("south", snap.xMax(), code.xMin(),
     ["clk_acq", "rst_acq_n", "scan_en", "test_mode"]
     + [f"scan_in[{chain}]" for chain in range(7)] + [f"scan_out[{chain}]" for chain in range(7)]),
    ("south", code.xMax(), core.xMax(),
     ["hclk", "hresetn", "hsel", "haddr[*]", "htrans[*]", "hwrite", "hsize[*]", "hready",
      "hwdata[*]", "hreadyout", "hresp", "hrdata[*]", "scan_in[7]", "scan_out[7]"]),
]

ports = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}
placed = set()
horizontal = tech.findLayer(settings.text("pin_layer_horizontal"))
vertical = tech.findLayer(settings.text("pin_layer_vertical"))
width = um(settings.number("pin_width"))
depth = um(settings.number("pin_depth"))
track_x = um(settings.number("track_pitch_x"))
track_y = um(settings.number("track_pitch_y"))

for edge, start, end, patterns in groups:
    names = []
    for pattern in patterns:
        found = sorted((name for name in ports if matches(pattern, name)), key=port_key)
        if not found:
            sys.exit(f"place_pins: no port matches {pattern}")
        names += [name for name in found if name not in names]
    track = track_x if edge == "south" else track_y

    # Pins stand on tracks of their layer, spread evenly over the segment
    # and at least two tracks apart.
    step = (end - start) // (len(names) + 1) // track * track
    if step < 2 * track:
        sys.exit(f"place_pins: {len(names)} {edge} pins don't fit in {(end - start) / dbu:.1f} um")
    first = (start + (end - start - step * (len(names) - 1)) // 2) // track * track
    for index, name in enumerate(names):
        position = first + index * step
        bterm = ports[name]
        for pin in bterm.getBPins():
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin_create(bterm)
        if edge == "west":
            odb.dbBox_create(pin, horizontal, die.xMin(), position - width // 2, die.xMin() + depth, position + width // 2)
        elif edge == "east":
            odb.dbBox_create(pin, horizontal, die.xMax() - depth, position - width // 2, die.xMax(), position + width // 2)
        else:
            odb.dbBox_create(pin, vertical, position - width // 2, die.yMin(), position + width // 2, die.yMin() + depth)
        pin.setPlacementStatus("FIRM")
        placed.add(name)
    print(f"PINS {edge:5s} {len(names):3d} pins from {first / dbu:8.2f} um, {step / dbu:.2f} um apart")

unplaced = sorted(set(ports) - placed)
if unplaced:
    sys.exit(f"place_pins: no edge for {', '.join(unplaced)}")

odb.write_db(db, target)
