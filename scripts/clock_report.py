import argparse
import json
import os
import re
import subprocess
import sys
import traceback

import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import flow_settings

# The capture register at each SRAM output has about 1 ns left for wire, setup
# and skew at the slow corner, and the hold repair at the SRAM inputs is sized
# with the macro clocked together with its registers. 150 ps keeps either
# direction of skew within about a sixth of that margin.
SKEW_BOUND_PS = 150.0
CORNERS = ("slow", "fast")
TIME_LIMIT = 1800
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")


def clean(name):
    return name.replace("\\", "")


# PIN REGISTERS
def driving_register(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        sources = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if not sources:
            return None
        inst = sources[0].getInst()
        if inst.getMaster().isSequential():
            return inst
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return None
        iterm = inst.findITerm("A")
    return None


def capturing_registers(iterm):
    found = []
    for load in iterm.getNet().getITerms():
        if load == iterm or not load.isInputSignal():
            continue
        inst = load.getInst()
        if inst.getMaster().isSequential():
            if load.getMTerm().getName() == "D":
                found.append(inst)
        elif PASS_THROUGH.match(inst.getMaster().getName()):
            out = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
            if out and out[0].getNet() is not None:
                found += capturing_registers(out[0])
    return found


def pin_registers(macro, clock_names):
    registers = {}
    for iterm in macro.getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getMTerm().getName() in clock_names:
            continue
        if iterm.isOutputSignal():
            for inst in capturing_registers(iterm):
                registers[inst.getName()] = inst
        else:
            inst = driving_register(iterm)
            if inst is not None:
                registers[inst.getName()] = inst
    return registers


# ONE CORNER
def measure(database, corner, spef, sdc):
    """Loads one corner only, so that every arrival belongs to it."""
    os.chdir(ROOT)
    os.environ["MODE"] = "func"
    settings = flow_settings.load(ROOT)
    tech = openroad.Tech()
    for library in settings.list(f"{corner}_libs"):
        tech.readLiberty(library)
    design = openroad.Design(tech)
    design.readDb(database)
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"read_sdc {{{sdc}}}")
    if spef:
        design.evalTclString(f"read_spef {{{spef}}}")
    else:
        design.evalTclString(f"source {settings.text('platform_dir')}/setRC.tcl")
        design.evalTclString("estimate_parasitics -placement")
    design.evalTclString("set_propagated_clock [all_clocks]")
    timing = openroad.Timing(design)
    block = design.getBlock()
    max_fanout = int(settings.number("max_fanout"))
    clock_names = set(settings.list("macro_clock_names"))

    def arrival(iterm):
        return timing.getPinArrival(iterm, timing.Rise, timing.Max) * 1e12

    # A port that drives more pins than the fanout limit has no tree yet.
    result = {"corner": corner, "untreed": {}, "macros": []}
    for port in ("clk_acq", "hclk"):
        loads = len(block.findBTerm(port).getNet().getITerms())
        if loads > max_fanout:
            result["untreed"][port] = loads
    if result["untreed"]:
        return result
    for macro in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not macro.getMaster().isBlock():
            continue
        pins = {}
        for iterm in macro.getITerms():
            if iterm.getMTerm().getName() in clock_names and iterm.getNet() is not None:
                pins[iterm.getMTerm().getName()] = arrival(iterm)
        registers = {clean(name): arrival(inst.findITerm("CLK"))
                     for name, inst in pin_registers(macro, clock_names).items()}
        slews = [timing.getPinSlew(iterm, timing.Max) * 1e12 for iterm in macro.getITerms()
                 if iterm.getMTerm().getName() in clock_names and iterm.getNet() is not None]
        capture = {}
        for iterm in macro.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                for inst in capturing_registers(iterm):
                    data = inst.findITerm("D")
                    capture[clean(inst.getName())] = min(timing.getPinSlack(data, edge, timing.Max)
                                                         for edge in (timing.Rise, timing.Fall)) * 1e9
        result["macros"].append({"name": clean(macro.getName()).removesuffix(".u_macro"),
                                 "pins": pins, "registers": registers, "slew": max(slews, default=None),
                                 "capture": capture})
    return result


# BOTH CORNERS
def report(database, spef, sdc):
    failures = []
    for corner in CORNERS:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                   "--corner", corner, "--sdc", sdc, database] + ([spef] if spef else [])
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
        except (OSError, subprocess.TimeoutExpired) as error:
            return failures + [f"{corner}: openroad did not finish: {error}"]
        lines = [line for line in run.stdout.splitlines() if line.startswith("CLOCKS ")]
        if run.returncode != 0 or len(lines) != 1:
            print(run.stdout[-2000:] + run.stderr[-2000:])
            return failures + [f"{corner}: the measurement failed"]
        result = json.loads(lines[0][len("CLOCKS "):])

        print(f"corner {corner}, arrivals of the rising clock edge, late, "
              + ("from the given SPEF" if spef else "with placement parasitics"))
        for port, loads in result["untreed"].items():
            failures.append(f"{corner}: {port} drives {loads} pins, so the database has no clock tree")
        if not result["macros"]:
            failures.append(f"{corner}: no macros measured")
        for macro in result["macros"]:
            pins, registers = macro["pins"], macro["registers"]
            if not pins or not registers:
                failures.append(f"{corner} {macro['name']}: {len(pins)} clock pins, {len(registers)} pin registers")
                continue
            worst = max((abs(time - pin_time), time - pin_time, register, pin)
                        for pin, pin_time in pins.items() for register, time in registers.items())
            low, high = min(registers.values()), max(registers.values())
            ok = worst[0] <= SKEW_BOUND_PS
            print(f"{'PASS' if ok else 'FAIL'}  {macro['name']:16s} "
                  + " ".join(f"{pin} {time:6.0f}" for pin, time in sorted(pins.items()))
                  + f" ps, {len(registers)} pin registers {low:6.0f} to {high:6.0f} ps, "
                  f"worst {worst[1]:+4.0f} ps ({worst[2]} against {worst[3]}) within {SKEW_BOUND_PS:.0f}")
            if not ok:
                failures.append(f"{corner} {macro['name']}: {worst[2]} is clocked {worst[1]:+.0f} ps from {worst[3]}")
            capture = macro["capture"]
            if not capture:
                failures.append(f"{corner} {macro['name']}: no capture register found at the outputs")
                continue
            first_pin = min(pins.values())
            skews = [registers[name] - first_pin for name in capture if name in registers]
            print(f"      {'':16s} clock pin slew {macro['slew']:4.0f} ps, {len(capture)} capture registers "
                  f"{min(skews):+4.0f} to {max(skews):+4.0f} ps (mean {sum(skews) / len(skews):+4.0f}) after the pin, "
                  f"worst capture setup slack {min(capture.values()):+.3f} ns")
    return failures


def main():
    parser = argparse.ArgumentParser(description="SRAM clock pins against their pin registers.")
    parser.add_argument("database", help="database with a built clock tree, e.g. build/cts/acq.odb")
    parser.add_argument("spef", nargs="?", help="extracted parasitics, else placement estimates")
    parser.add_argument("--sdc", default="flow/acq.sdc", help="constraints, from the project's root")
    parser.add_argument("--corner", choices=CORNERS, help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    database = os.path.abspath(arguments.database)
    spef = os.path.abspath(arguments.spef) if arguments.spef else None
    if arguments.corner:
        print("CLOCKS " + json.dumps(measure(database, arguments.corner, spef, arguments.sdc)))
        return
    failures = []
    try:
        for path in [database] + ([spef] if spef else []):
            if not os.path.isfile(path):
                raise FileNotFoundError(path)
        failures = report(database, spef, arguments.sdc)
    except Exception:
        traceback.print_exc()
        failures.append("the check could not run")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
