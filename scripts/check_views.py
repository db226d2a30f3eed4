import argparse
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
# The AHB read data leave through the read multiplexer, whose shortest path is
# much shorter than its longest. A Liberty arc holds one delay, the longest, so
# the view's hold slack at these outputs is too high. They are printed, not held
# to the tolerance.
ONE_DELAY = re.compile(r"hrdata\[\d+\]")
OUTPUTS = re.compile(r"cm_req_ready|cm_res_valid|cm_res_data\[\d+\]|hreadyout|hrdata\[\d+\]|hresp|scan_out\[\d\]")
CONSTRAINTS = """
create_clock -name clk_acq -period 9.43 [get_ports clk_acq]
create_clock -name hclk -period 20.0 [get_ports hclk]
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
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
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


def check_abstract(lef_path, gds_path):
    (width, height), pins, obstructed = read_lef(lef_path)
    layout = kdb.Layout()
    layout.read(gds_path)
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
    return sorted(pins)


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


def compare(corner, flat, view, outputs_only, label):
    keys = [key for key in sorted(flat) if (not outputs_only or key[0] in outputs_only)
            and not (ONE_DELAY.fullmatch(key[0]) and key[1] == "min")]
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


def optimism(flat, view, keep):
    worst = 0.0
    for key in flat:
        if keep(key) and flat[key] is not None and view.get(key) is not None:
            worst = max(worst, (view[key] - flat[key]) * 1000)
    return worst


def time_ports(corner, views, database, work, root):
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
        channel.write(CONSTRAINTS + f"read_spef {os.path.abspath(spef)}\n")
        channel.write(report(results["block"]) + DERATES + report(results["block_derated"]))
    run(["openroad", "-exit", "-no_init", "-no_splash", block_tcl], os.path.join(folder, "block.log"), root)

    # MACRO IN AN EMPTY TOP
    top_tcl = os.path.join(folder, "top.tcl")
    cell = top_netlist(lib, os.path.join(folder, "chip.v"))
    with open(top_tcl, "w") as channel:
        channel.write(f"read_liberty {os.path.abspath(lib)}\n")
        channel.write(f"read_verilog {os.path.abspath(os.path.join(folder, 'chip.v'))}\nlink_design chip\n")
        channel.write(CONSTRAINTS + report(results["top"]) + DERATES + report(results["top_derated"]) + "exit\n")
    run(["sta", "-no_init", "-no_splash", "-exit", top_tcl], os.path.join(folder, "top.log"), root)

    # COMPARISON
    # write_timing_model leaves out the derates, so the view is held to the
    # block's nominal timing in full. With the chip's derates on the macro, its
    # delay arcs (clock insertion, clock to output) derate like the block's
    # cells, but its setup and hold arcs do not. Derated, only the outputs are
    # held to the tolerance, and the inputs' optimism is printed.
    slacks = {name: read_slacks(path) for name, path in results.items()}
    outputs = {key[0] for key in slacks["block"] if OUTPUTS.fullmatch(key[0])}
    print(f"      {len(slacks['block']) // 2} ports, cell {cell}")
    compare(corner, slacks["block"], slacks["top"], None, "nominal")
    compare(corner, slacks["block_derated"], slacks["top_derated"], outputs, "derated outputs")
    one_delay = optimism(slacks["block"], slacks["top"], lambda key: ONE_DELAY.fullmatch(key[0]) and key[1] == "min")
    inputs = optimism(slacks["block_derated"], slacks["top_derated"], lambda key: key[0] not in outputs)
    print(f"note: {corner} hrdata hold slack from the view is up to {one_delay:.1f} ps above flat timing")
    print(f"note: {corner} derated input slacks from the view are up to {inputs:.1f} ps above flat timing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not installed")
    for path in (arguments.db, os.path.join(arguments.views, "acq.lef"), os.path.join(arguments.views, "acq.gds.gz")):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    print(f"LEF against GDS, {arguments.views}")
    lef_pins = check_abstract(os.path.join(arguments.views, "acq.lef"), os.path.join(arguments.views, "acq.gds.gz"))
    for corner in arguments.corners:
        lib = os.path.join(arguments.views, f"acq.{corner}.lib")
        if os.path.isfile(lib):
            lib_pins = set(re.findall(r'^\s*(?:pg_)?pin\s*\(\s*"?([^")]+)"?\s*\)', open(lib).read(), re.M))
            check(lib_pins == set(lef_pins), f"{corner}: the Liberty has the LEF's {len(lef_pins)} pins ({len(lib_pins)} pins)")
        print(f"Ports at {corner}, view against flat timing")
        time_ports(corner, arguments.views, arguments.db, arguments.work, root)

    print("view check failed" if failures else "view check passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
