import os
import re
import sys
import traceback

import odb

DATA_NET_LIMIT = 150.0        # um, SRAM data pin to its first register
SINGLE_PORT_TOLERANCE = 40.0  # um, see below
DATA_PINS = {
    "_2P_": re.compile(r"(B_DOUT|A_DIN)\[(\d+)\]$"),
    "_1P_": re.compile(r"(A_DOUT|A_DIN)\[(\d+)\]$"),
}
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def clean(name):
    return name.replace("\\", "")


def centre_x(box):
    return (box.xMin() + box.xMax()) // 2


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def output_of(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return pins[0] if len(pins) == 1 else None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_register(inst):
    return inst.getMaster().isSequential()


# PATHS FROM A PIN TO ITS FIRST REGISTER
# A path is a list of (net, pin at one end, pin at the other) through buffers,
# delay cells and inverters, so that hold repair in front of a pin is counted.
def paths_from_output(pin):
    found = []
    net = pin.getNet()
    for load in net.getITerms():
        if load == pin or not load.isInputSignal():
            continue
        inst = load.getInst()
        if is_register(inst):
            if load.getMTerm().getName() == "D":
                found.append((inst, [(net, pin, load)]))
        elif PASS_THROUGH.match(inst.getMaster().getName()):
            out = output_of(inst)
            if out is not None and out.getNet() is not None:
                for register, path in paths_from_output(out):
                    found.append((register, [(net, pin, load)] + path))
    return found


def path_to_input(pin):
    """The register that drives pin, its path, or None for a tie cell."""
    path = []
    current = pin
    for _ in range(64):
        net = current.getNet()
        source = driver(net)
        if source is None and net.getBTerms():
            return f"port {clean(net.getBTerms()[0].getName())}", path
        if source is None:
            raise RuntimeError(f"{clean(net.getName())} has no driver")
        path.append((net, source, current))
        inst = source.getInst()
        master = inst.getMaster().getName()
        if TIE.match(master):
            return None, path
        if is_register(inst):
            return inst, path
        if not PASS_THROUGH.match(master):
            return f"logic {master} {clean(inst.getName())}", path
        current = inst.findITerm("A")
    raise RuntimeError(f"more than 64 cells in front of {clean(pin.getInst().getName())}/{pin.getMTerm().getName()}")


def run(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    check(len(macros) > 0, f"{len(macros)} macros in {path}")

    # LENGTH MODE
    # Routed wire length when the data nets carry wires, else the half
    # perimeter of each net's pins. A net is routed to all of its loads, so a
    # far branch off the path counts as well.
    data_nets = []
    for macro in macros:
        kind = [pattern for key, pattern in DATA_PINS.items() if key in macro.getMaster().getName()]
        for iterm in macro.getITerms():
            if kind and kind[0].match(iterm.getMTerm().getName()) and iterm.getNet() is not None:
                data_nets.append(iterm.getNet())
    wired = sum(1 for net in data_nets if net.getWire() is not None)
    routed = wired > 0
    if routed:
        check(wired == len(data_nets), f"{wired} of {len(data_nets)} data nets routed")
        print("lengths: routed wire length from the database, summed over the nets from pin to register")
    else:
        print("lengths: estimated before routing, half perimeter of each net's pins summed over the nets from pin to register")

    def length(net, one, other):
        if routed:
            wire = net.getWire()
            return wire.getLength() if wire is not None else float("inf")
        points = [centre(iterm.getBBox()) for iterm in net.getITerms()]
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                points.append(centre(bpin.getBBox()))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    for macro in macros:
        master = macro.getMaster()
        name = clean(macro.getName()).removesuffix(".u_macro")
        kind = [key for key in DATA_PINS if key in master.getName()]
        if not kind:
            check(False, f"{name}: {master.getName()} is neither a one-port nor a two-port macro")
            continue
        pattern = DATA_PINS[kind[0]]

        # COLUMN TOLERANCE
        # A two-port slice holds one bit of both banks, so its registers must
        # stay within half a bit pitch of the pin. The one-port macros have a
        # pitch of 11.24 um, narrower than two scan flops, and the slice script
        # spreads their registers over several rows up to 40 um from the pin.
        reads = sorted(centre_x(mterm.getBBox()) for mterm in master.getMTerms()
                       if pattern.match(mterm.getName()) and "DOUT" in mterm.getName())
        pitch = min(b - a for a, b in zip(reads, reads[1:]))
        tolerance = pitch / 2 if kind[0] == "_2P_" else SINGLE_PORT_TOLERANCE * dbu

        pins = 0
        constants = 0
        longest = (0, "")
        worst_offset = (0, "")
        problems = []
        registers = {}
        for iterm in sorted(macro.getITerms(), key=lambda item: item.getMTerm().getName()):
            pin_name = iterm.getMTerm().getName()
            if not pattern.match(pin_name) or iterm.getNet() is None:
                continue
            if iterm.isOutputSignal():
                found = paths_from_output(iterm)
                if not found:
                    if len(iterm.getNet().getITerms()) > 1:
                        problems.append(f"{pin_name} reaches no register")
                    continue
            else:
                register, path_nets = path_to_input(iterm)
                if register is None:
                    constants += 1
                    continue
                if isinstance(register, str):
                    problems.append(f"{pin_name} is driven by {register}")
                    continue
                found = [(register, path_nets)]
            pins += 1
            pin_x = centre_x(iterm.getBBox())
            for register, path_nets in found:
                total = sum(length(net, one, other) for net, one, other in path_nets)
                if total > longest[0]:
                    longest = (total, f"{pin_name} to {clean(register.getName())}")
                if total > DATA_NET_LIMIT * dbu:
                    problems.append(f"{pin_name} to {clean(register.getName())} is {um(total):.1f} um")
                offset = abs(centre_x(register.getBBox()) - pin_x)
                if offset > worst_offset[0]:
                    worst_offset = (offset, clean(register.getName()))
                if offset > tolerance:
                    problems.append(f"{clean(register.getName())} is {um(offset):.2f} um from {pin_name}")
                registers[register.getName()] = register

        # ADDRESS AND ENABLE REGISTERS
        # They are placed by the same script and must stay fixed too, but
        # they serve several pins and have no column.
        for iterm in macro.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and not pattern.match(iterm.getMTerm().getName()):
                if iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName().endswith("CLK"):
                    continue
                register, _ = path_to_input(iterm)
                if isinstance(register, odb.dbInst):
                    registers[register.getName()] = register
        loose = [clean(name) for name, inst in registers.items() if not inst.isFixed()]
        problems += [f"{name} is not fixed" for name in loose]

        check(pins > 0 and not problems,
              f"{name}: {pins} data pins ({constants} tied), longest {um(longest[0]):.1f} um ({longest[1]}), "
              f"{len(registers) - len(loose)} of {len(registers)} pin registers fixed, "
              f"worst column offset {um(worst_offset[0]):.2f} um within {um(tolerance):.2f} um"
              + (": " + "; ".join(problems[:4]) + (f"; {len(problems) - 4} more" if len(problems) > 4 else "")
                 if problems else ""))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python scripts/check_slices.py DATABASE")
    try:
        run(sys.argv[1])
    except Exception:
        traceback.print_exc()
        failures.append("the check could not run")
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
