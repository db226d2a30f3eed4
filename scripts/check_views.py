import argparse
import json
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
TOLERANCE_PS = 5.0    # port slack, Liberty view against flat timing
SESSION_MINUTES = 20
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN, LABEL, OUTLINE = 2, 25, (189, 4)
SIGNAL_LAYERS = {"Metal3", "Metal4"}
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal4", "north": "Metal4"}
PLANNED_EDGES = [("west", re.compile(r"smp_.*")), ("east", re.compile(r"cm_.*")), ("south", re.compile(r".*"))]
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Each port is timed against the clock of its interface, with no delay outside,
# so that a slack is the port's own setup or hold figure.
PORT_CLOCKS = [
    ("clk_acq", "smp_* cm_* rst_acq_n " + " ".join(f"scan_in[{chain}] scan_out[{chain}]" for chain in range(7))),
    ("hclk", "hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hrdata[*] hresp scan_in[7] scan_out[7]"),
]
OUTPUTS = re.compile(r"cm_req_ready|cm_res_valid|cm_res_data\[\d+\]|hreadyout|hrdata\[\d+\]|hresp|scan_out\[\d\]")
CONSTRAINTS = """
create_clock -name clk_acq -period CLK_ACQ_PERIOD [get_ports clk_acq]
create_clock -name hclk -period HCLK_PERIOD [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.020 [all_outputs]
foreach {clock names} {%s} {
    set_input_delay 0 -clock $clock [get_ports $names -filter "direction == input"]
    set_output_delay 0 -clock $clock [get_ports $names -filter "direction == output"]
}
# rst_acq_n is released through the synchronizer, so the block keeps no hold check on it.
set_false_path -hold -from [get_ports rst_acq_n]
""" % " ".join(f"{clock} {{{names}}}" for clock, names in PORT_CLOCKS)


def constraints(design):
    """The port constraints at the clock periods of the design file."""
    with open(design) as source:
        periods = {clock["port"]: clock["period_ns"] for clock in json.load(source)["clocks"]}
    for port in ("clk_acq", "hclk"):
        if port not in periods:
            stop(f"{design} gives no period for {port}")
    return CONSTRAINTS.replace("CLK_ACQ_PERIOD", str(periods["clk_acq"])).replace("HCLK_PERIOD", str(periods["hclk"]))


DERATES = """
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
"""
REPORT = """
set channel [open %s w]
foreach {clock names} {%s} {
    foreach port [get_ports $names] {
        if {[get_property $port direction] eq "input"} {
            set ends [list -from $port -to [get_clocks $clock]]
        } else {
            set ends [list -from [get_clocks $clock] -to $port]
        }
        foreach check {max min} {
            set paths [find_timing_paths {*}$ends -path_delay $check -group_path_count 1]
            set slack [expr {[llength $paths] ? [format %%.4f [get_property [lindex $paths 0] slack]] : "none"}]
            puts $channel "[get_full_name $port] $check $slack"
        }
    }
}
close $channel
"""


def report(path):
    return REPORT % (path, " ".join(f"{clock} {{{names}}}" for clock, names in PORT_CLOCKS))


failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def stop(message):
    print("FAIL  " + message)
    print("view check failed")
    sys.exit(1)


# LEF
def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        stop(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)+)", body):
            for rect in re.findall(r"RECT\s+([^;]*);", rects):
                shapes.append((layer, tuple(round(float(value) * 1000) for value in rect.split())))
        antenna = {(kind, layer or None): float(value) for kind, value, layer in
                   re.findall(r"^\s*(ANTENNA\w+)\s+([-0-9.]+)(?:\s+LAYER\s+(\S+))?\s*;", body, re.M)}
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes, "antenna": antenna}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    obstructed = {}
    if obstruction:
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)+)", obstruction.group(1)):
            obstructed[layer] = [tuple(round(float(value) * 1000) for value in rect.split())
                                 for rect in re.findall(r"RECT\s+([^;]*);", rects)]
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins, obstructed


def edge_of(box, width, height):
    left, bottom, right, top = box
    sides = [name for name, touches in (("west", left == 0), ("east", right == width),
                                        ("south", bottom == 0), ("north", top == height)) if touches]
    return sides[0] if len(sides) == 1 else None


def check_abstract(lef_path, gds_path, layout):
    (width, height), pins, obstructed = read_lef(lef_path)
    top = layout.top_cell()
    if layout.dbu != 0.001:
        stop(f"{gds_path} has a database unit of {layout.dbu}, expected 0.001")

    # OUTLINE
    outline_layer = layout.find_layer(*OUTLINE)
    if outline_layer is None:
        stop(f"{gds_path} has no outline layer {OUTLINE}")
    outline = top.bbox_per_layer(outline_layer)
    check((outline.left, outline.bottom, outline.right, outline.top) == (0, 0, width, height),
          f"LEF outline {width / 1000} x {height / 1000} um equals the GDS outline {outline}")

    # SIGNAL PINS
    gds_pins = {}
    for name, number in GDS_LAYERS.items():
        shapes = layout.find_layer(number, PIN)
        labels = layout.find_layer(number, LABEL)
        boxes = [shape.bbox() for shape in top.shapes(shapes).each()] if shapes is not None else []
        texts = [(shape.text_string, shape.text_pos) for shape in top.shapes(labels).each() if shape.is_text()] \
            if labels is not None else []
        gds_pins[name] = (boxes, texts)
    edges = {}
    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for name, pin in sorted(signal.items()):
        if len(pin["shapes"]) != 1:
            check(False, f"pin {name} has {len(pin['shapes'])} shapes in the LEF, expected 1")
            continue
        layer, rect = pin["shapes"][0]
        box = kdb.Box(*rect)
        side = edge_of(rect, width, height)
        boxes, texts = gds_pins.get(layer, ([], []))
        labelled = any(text == name and box.contains(position) for text, position in texts)
        planned = next(edge for edge, pattern in PLANNED_EDGES if pattern.fullmatch(name))
        if side != planned or layer != EDGE_LAYERS[side] or box not in boxes or not labelled:
            check(False, f"pin {name} on {layer} at {rect}: edge {side}, "
                         f"{'a' if box in boxes else 'no'} GDS pin shape, {'a' if labelled else 'no'} label")
            continue
        edges.setdefault((side, layer), []).append(name)
    placed = sum(len(names) for names in edges.values())
    check(placed == len(signal), f"{placed} of {len(signal)} signal pins lie on their planned edge of the outline "
                                 "and its layer, with a GDS pin shape and label of their name")
    for (side, layer), names in sorted(edges.items()):
        print(f"      {side:5s} {layer:9s} {len(names):3d} pins")
    lef_shapes = sum(1 for pin in signal.values() for layer, _ in pin["shapes"] if layer in SIGNAL_LAYERS)
    gds_shapes = sum(len(gds_pins[layer][0]) for layer in SIGNAL_LAYERS)
    check(lef_shapes == gds_shapes, f"the GDS has {gds_shapes} signal pin shapes and the LEF {lef_shapes}")

    # SUPPLY PINS
    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            check(False, f"supply pin {name} with USE {use} is in the LEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        metal = kdb.Region(top.begin_shapes_rec(layout.find_layer(GDS_LAYERS[SUPPLY_LAYER], 0)))
        uncovered = kdb.Region([kdb.Box(*rect) for _, rect in pin["shapes"]]) - metal
        labels = [position for text, position in gds_pins[SUPPLY_LAYER][1] if text == name]
        check(layers == {SUPPLY_LAYER} and uncovered.is_empty() and labels,
              f"{name}: {len(pin['shapes'])} LEF shapes on {', '.join(sorted(layers))}, "
              f"{'all' if uncovered.is_empty() else 'not all'} on {SUPPLY_LAYER} metal in the GDS, {len(labels)} labels")

    # OBSTRUCTIONS
    whole = (0, 0, width, height)
    short = [f"{layer} to {rects}" for layer, rects in obstructed.items() if rects != [whole]]
    check(sorted(obstructed) == sorted(OBSTRUCTED) and not short,
          f"obstructions cover the outline on {', '.join(OBSTRUCTED)} and nothing else "
          f"(the LEF obstructs {', '.join(obstructed) or 'nothing'}{'; ' + ', '.join(short[:2]) if short else ''})")
    top_metal2 = layout.find_layer(GDS_LAYERS["TopMetal2"], 0)
    drawn = 0 if top_metal2 is None else sum(1 for _ in top.begin_shapes_rec(top_metal2).each())
    check(drawn == 0, f"the GDS has {drawn} shapes on TopMetal2")
    return pins


# ANTENNA FIGURES
# The kit's rules are area ratios on every metal and via layer, on the OXIDE1
# model alone, so each signal pin must give the area of the block's metal and
# cuts on its net for each layer, the gate area that the net reaches and the
# diffusion on it. Metal and cuts are traced here in the GDS, from the pin
# through the block's own wiring with every cell of the kit left out. Gate and
# diffusion areas are those of the kit LEF for the cells on the pin's net in
# the database, the largest entry of each cell pin.
CUT_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
STACK = [("Metal1", "Via1", "Metal2"), ("Metal2", "Via2", "Metal3"), ("Metal3", "Via3", "Metal4"),
         ("Metal4", "Via4", "Metal5"), ("Metal5", "TopVia1", "TopMetal1"), ("TopMetal1", "TopVia2", "TopMetal2")]
AREA_TOLERANCE = 0.0001    # um2, the last digit that the LEF gives
TRACE_MARGIN = 100.0       # um around the pin, widened while a net reaches the window's edge
NETS = """
source flow/settings.tcl
read_db %s
set channel [open %s w]
foreach lef [concat [list $cell_lef] $macro_lefs] {
    puts $channel "lef $lef"
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    puts $channel "pin [$bterm getName]"
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            puts $channel "cell [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
        }
    }
}
close $channel
"""


def kit_pins(paths):
    pins, macros = {}, set()
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
            macros.add(macro.group(1))
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", macro.group(2), re.M | re.S):
                body = pin.group(2)
                if "OXIDE2" in body:
                    stop(f"{path}: {macro.group(1)}/{pin.group(1)} has an OXIDE2 model, which this check does not read")
                gate = max((float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([0-9.]+)", body)), default=0.0)
                diffusion = max((float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([0-9.]+)", body)), default=0.0)
                pins[(macro.group(1), pin.group(1))] = (gate, diffusion)
    if not pins:
        stop(f"no cell pins in {', '.join(paths)}")
    return pins, macros


def trace(layout, kit_cells, layer, box):
    top = layout.top_cell()
    indexes = {name: layout.find_layer(number, 0) for name, number in {**GDS_LAYERS, **CUT_LAYERS}.items()}
    margin = round(TRACE_MARGIN / layout.dbu)
    while True:
        window = box.enlarged(margin, margin)
        shapes = {}
        for name, index in indexes.items():
            shapes[name] = kdb.Region()
            if index is not None:
                shapes_in_window = top.begin_shapes_rec_touching(index, window)
                shapes_in_window.unselect_cells(kit_cells)
                shapes[name] = kdb.Region(shapes_in_window).merged()
        net = {name: kdb.Region() for name in shapes}
        net[layer] = shapes[layer].interacting(kdb.Region(box))
        grown = True
        while grown:
            grown = False
            for lower, cut, upper in STACK:
                net[cut] = (shapes[cut].interacting(net[lower]) + shapes[cut].interacting(net[upper])).merged()
                for metal in (lower, upper):
                    reached = (net[metal] + shapes[metal].interacting(net[cut])).merged()
                    if reached.area() > net[metal].area():
                        net[metal] = reached
                        grown = True
        reach = kdb.Box()
        for region in net.values():
            reach += region.bbox()
        edge = round(1.0 / layout.dbu)
        if reach.inside(window.enlarged(-edge, -edge)) or top.bbox().inside(window):
            return {name: region.area() * layout.dbu ** 2 for name, region in net.items() if not region.is_empty()}
        margin *= 4


def check_antennas(pins, layout, database, work, root):
    nets_path = os.path.join(os.path.abspath(work), "nets.txt")
    nets_tcl = os.path.join(work, "nets.tcl")
    with open(nets_tcl, "w") as channel:
        channel.write(NETS % (os.path.abspath(database), nets_path))
    run(["openroad", "-exit", "-no_init", "-no_splash", nets_tcl], os.path.join(work, "nets.log"), root)
    lefs, cells, pin = [], {}, None
    for line in open(nets_path):
        words = line.split()
        if len(words) == 2 and words[0] == "lef":
            lefs.append(words[1])
        elif len(words) == 2 and words[0] == "pin":
            pin = words[1]
            cells[pin] = []
        elif len(words) == 3 and words[0] == "cell" and pin:
            cells[pin].append((words[1], words[2]))
        else:
            stop(f"{nets_path}: unreadable line {line.strip()!r}")
    kit, kit_macros = kit_pins(lefs)
    kit_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name in kit_macros]

    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    check(set(signal) == set(cells), f"the LEF's {len(signal)} signal pins are the database's {len(cells)}")
    wrong, ratios = [], []
    for name in sorted(set(signal) & set(cells)):
        if len(signal[name]["shapes"]) != 1:
            check(False, f"pin {name}: no single shape to trace its net from")
            wrong.append(name)
            continue
        layer, rect = signal[name]["shapes"][0]
        expected = {("ANTENNAPARTIALCUTAREA" if traced in CUT_LAYERS else "ANTENNAPARTIALMETALAREA", traced): area
                    for traced, area in trace(layout, kit_cells, layer, kdb.Box(*rect)).items()}
        missing = [f"{master}/{terminal}" for master, terminal in cells[name] if (master, terminal) not in kit]
        if missing:
            check(False, f"pin {name}: the kit LEF has no pin {', '.join(missing)}")
            wrong.append(name)
            continue
        gate = sum(kit[key][0] for key in cells[name])
        diffusion = sum(kit[key][1] for key in cells[name])
        if diffusion > 0:
            expected[("ANTENNADIFFAREA", None)] = diffusion
        if gate > 0:
            expected[("ANTENNAGATEAREA", None)] = gate
            metal = sum(area for (kind, _), area in expected.items() if kind == "ANTENNAPARTIALMETALAREA")
            ratios.append((metal / gate, name))
        given = signal[name]["antenna"]
        differences = []
        for key in sorted(set(expected) | set(given), key=str):
            if key in expected and key in given and abs(expected[key] - given[key]) <= AREA_TOLERANCE:
                continue
            layout_figure = f"{expected[key]:.4f}" if key in expected else "none"
            lef_figure = f"{given[key]:.4f}" if key in given else "none"
            differences.append(f"{key[0]}{' ' + key[1] if key[1] else ''} {layout_figure} in the layout, {lef_figure} in the LEF")
        if differences:
            wrong.append(name)
            if len(wrong) <= 8:
                check(False, f"pin {name}: {'; '.join(differences[:4])}")
    check(not wrong, f"{len(signal) - len(wrong)} of {len(signal)} signal pins give exactly the antenna figures "
                     f"of their nets (within {AREA_TOLERANCE} um2){': ' + ', '.join(wrong[:6]) if wrong else ''}")
    if ratios:
        ratio, name = max(ratios)
        print(f"      {len(ratios)} pins reach a gate, the highest metal area per gate area inside is {ratio:.1f} ({name})")


# TIMING
def run(command, log, cwd):
    with open(log, "w") as channel:
        try:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=SESSION_MINUTES * 60)
        except subprocess.TimeoutExpired:
            stop(f"{' '.join(command[:2])} ran past {SESSION_MINUTES} minutes, see {log}")
    if result.returncode != 0:
        stop(f"{' '.join(command[:2])} ended with {result.returncode}, see {log}")


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3 or words[1] not in ("max", "min"):
            stop(f"{path}: unreadable line {line.strip()!r}")
        slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
    if not slacks:
        stop(f"{path} is empty")
    return slacks


def top_netlist(lib_path, path):
    text = open(lib_path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M).group(1)
    ports = re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)', text, re.M)
    if not ports:
        stop(f"{lib_path} has no pins")
    buses, scalars = {}, []
    for name, direction in ports:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            buses.setdefault((bit.group(1), direction), []).append(int(bit.group(2)))
        else:
            scalars.append((name, direction))
    declarations = [f"  {direction} {name};" for name, direction in scalars]
    declarations += [f"  {direction} [{max(bits)}:{min(bits)}] {name};" for (name, direction), bits in buses.items()]
    names = [name for name, _ in scalars] + [name for name, _ in buses]
    with open(path, "w") as channel:
        channel.write(f"module chip ({', '.join(names)});\n")
        channel.write("\n".join(declarations) + "\n")
        channel.write(f"  {cell} block ({', '.join(f'.{name}({name})' for name in names)});\n")
        channel.write("endmodule\n")
    return cell


def compare(corner, flat, view, names, label):
    keys = [key for key in sorted(flat) if key[0] in names]
    worst, untimed, extra = 0.0, [], []
    for key in keys:
        if key not in view:
            untimed.append(" ".join(key))
        elif flat[key] is not None and view[key] is None:
            untimed.append(" ".join(key))
        elif flat[key] is None and view[key] is not None:
            extra.append(" ".join(key))
        elif flat[key] is not None:
            difference = abs(view[key] - flat[key]) * 1000
            worst = max(worst, difference)
            if difference > TOLERANCE_PS:
                check(False, f"{corner} {label}: {key[0]} {'setup' if key[1] == 'max' else 'hold'} slack "
                             f"{view[key]:.4f} ns from the view, {flat[key]:.4f} ns flat")
    check(not untimed and not extra, f"{corner} {label}: the view times exactly the port checks that the block times"
                                     f"{' (untimed: ' + ', '.join(untimed[:6]) + ')' if untimed else ''}"
                                     f"{' (extra: ' + ', '.join(extra[:6]) + ')' if extra else ''}")
    timed = sum(1 for key in keys if flat[key] is not None)
    check(worst <= TOLERANCE_PS, f"{corner} {label}: {timed} port slacks from the view lie within {worst:.1f} ps "
                                 f"of flat timing (at most {TOLERANCE_PS:.0f})")
    return timed


def time_ports(corner, views, database, design, work, root):
    folder = os.path.join(work, corner)
    os.makedirs(folder, exist_ok=True)
    lib = os.path.join(views, f"acq.{corner}.lib")
    spef = next((path for path in (os.path.join(views, f"acq.{corner}.spef.gz"), os.path.join(views, f"acq.{corner}.spef"))
                 if os.path.isfile(path)), None)
    if not os.path.isfile(lib) or spef is None:
        stop(f"{views} lacks the Liberty or the SPEF of {corner}")
    results = {name: os.path.join(os.path.abspath(folder), f"{name}.txt") for name in ("block", "block_derated", "top", "top_derated")}

    # FLAT BLOCK, ONE CORNER
    block_tcl = os.path.join(folder, "block.tcl")
    with open(block_tcl, "w") as channel:
        channel.write("source flow/settings.tcl\nset_thread_count 1\n")
        channel.write(f"foreach lib ${corner.split('_')[0]}_libs {{ read_liberty $lib }}\n")
        channel.write(f"read_db {os.path.abspath(database)}\n")
        # The SPEF is read after the port loads, which the timer would
        # otherwise leave out of each net's reduced model.
        channel.write(constraints(design) + f"read_spef {os.path.abspath(spef)}\n")
        channel.write(report(results["block"]) + DERATES + report(results["block_derated"]))
    run(["openroad", "-exit", "-no_init", "-no_splash", block_tcl], os.path.join(folder, "block.log"), root)

    # MACRO IN AN EMPTY TOP
    top_tcl = os.path.join(folder, "top.tcl")
    cell = top_netlist(lib, os.path.join(folder, "chip.v"))
    with open(top_tcl, "w") as channel:
        channel.write(f"read_liberty {os.path.abspath(lib)}\n")
        channel.write(f"read_verilog {os.path.abspath(os.path.join(folder, 'chip.v'))}\nlink_design chip\n")
        channel.write(constraints(design) + report(results["top"]) + DERATES + report(results["top_derated"]) + "exit\n")
    run(["sta", "-no_init", "-no_splash", "-exit", top_tcl], os.path.join(folder, "top.log"), root)

    # COMPARISON
    # The view's delay arcs (clock insertion, clock to output) derate in the
    # chip like the block's own cells, so the outputs are held to nominal and
    # to derated flat timing. The setup and hold arcs of the inputs do not
    # derate in the chip and carry the block's OCV instead, so the inputs are
    # held to derated flat timing, with and without derates on the view.
    slacks = {name: read_slacks(path) for name, path in results.items()}
    outputs = {key[0] for key in slacks["block"] if OUTPUTS.fullmatch(key[0])}
    inputs = {key[0] for key in slacks["block"]} - outputs
    print(f"      {len(slacks['block']) // 2} ports, cell {cell}")
    compare(corner, slacks["block"], slacks["top"], outputs, "nominal outputs")
    compare(corner, slacks["block_derated"], slacks["top_derated"], outputs, "derated outputs")
    compare(corner, slacks["block_derated"], slacks["top"], inputs, "inputs, view without derates against derated flat timing")
    compare(corner, slacks["block_derated"], slacks["top_derated"], inputs, "derated inputs")
    carried = max(((slacks["block"][key] - slacks["top"][key]) * 1000 for key in slacks["block"]
                   if key[0] in inputs and slacks["block"][key] is not None and slacks["top"].get(key) is not None),
                  default=0.0)
    print(f"note: {corner} the view's input slacks lie up to {carried:.1f} ps below nominal flat timing, "
          "the block's OCV that they carry")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--design", required=True, help="design file with the clock periods")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not installed")
    for path in (arguments.db, arguments.design, os.path.join(arguments.views, "acq.lef"), os.path.join(arguments.views, "acq.gds.gz")):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    print(f"LEF against GDS, {arguments.views}")
    gds_path = os.path.join(arguments.views, "acq.gds.gz")
    layout = kdb.Layout()
    layout.read(gds_path)
    pins = check_abstract(os.path.join(arguments.views, "acq.lef"), gds_path, layout)
    lef_pins = sorted(pins)
    print("Antenna figures of the LEF against the layout and the database")
    check_antennas(pins, layout, arguments.db, arguments.work, root)
    for corner in arguments.corners:
        lib = os.path.join(arguments.views, f"acq.{corner}.lib")
        if os.path.isfile(lib):
            lib_pins = set(re.findall(r'^\s*(?:pg_)?pin\s*\(\s*"?([^")]+)"?\s*\)', open(lib).read(), re.M))
            check(lib_pins == set(lef_pins), f"{corner}: the Liberty has the LEF's {len(lef_pins)} pins ({len(lib_pins)} pins)")
        print(f"Ports at {corner}, view against flat timing")
        time_ports(corner, arguments.views, arguments.db, arguments.design, arguments.work, root)

    print("view check failed" if failures else "view check passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
