import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import flow_settings

BENCH_DIR = os.path.join(ROOT, "tests", "scan")
SYNCHRONIZERS = ("acq_sync", "acq_reset_sync")
CHAINS = 8
TIME_LIMIT = 1800    # seconds for any one tool

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def clean(name):
    return name.strip().replace("\\", "")


def run(command, log):
    print("running " + " ".join(command[:3]) + (" ..." if len(command) > 3 else ""), flush=True)
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {TIME_LIMIT} s, see {log}")
    if result.returncode != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


# NETLIST
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise CheckError(f"netlist: cannot read {text[position:match.start()][:40]!r}")
        position = match.end()
        yield match.group().strip() + (" " if match.group().startswith("\\") else "")


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise CheckError(f"netlist: unfinished statement {' '.join(statement[:6])}")


def net_name(parts, index):
    """Reads a net, joining a bus bit (name [ n ]), and returns it with the next index."""
    name = parts[index]
    if parts[index + 1:index + 2] == ["["]:
        if parts[index + 3] != "]":
            raise CheckError(f"netlist: cannot read a part select of {name}")
        return f"{name}[{parts[index + 2]}]", index + 4
    return name, index + 1


def connection(parts, index):
    """Reads one pin's expression up to its closing parenthesis: a net, a constant or a list."""
    nets = []
    if parts[index] == ")":
        return nets, index + 1
    concatenation = parts[index] == "{"
    if concatenation:
        index += 1
    while True:
        name, index = net_name(parts, index)
        nets.append(name)
        if concatenation and parts[index] == ",":
            index += 1
            continue
        if concatenation:
            if parts[index] != "}":
                raise CheckError(f"netlist: cannot read a list at {name}")
            index += 1
        if parts[index] != ")":
            raise CheckError(f"netlist: cannot read the connection of {name}")
        return nets, index + 1


class Netlist:
    def __init__(self, path, ports):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: [nets]}
        self.loads = {}        # net -> [(instance, pin)]
        self.driver = {}       # net -> (instance, pin)
        self.alias = {}
        self.port_nets = set()
        with open(path) as source:
            text = source.read()
        for parts in statements(text):
            if not parts:
                continue
            head = parts[0]
            if head in ("module", "input", "output", "inout", "wire", "endmodule"):
                if head in ("input", "output"):
                    bits = None
                    if parts[1] == "[":
                        if parts[3] != ":" or parts[5] != "]":
                            raise CheckError(f"netlist: cannot read the range of {' '.join(parts[:8])}")
                        high, low = int(parts[2]), int(parts[4])
                        bits = range(min(high, low), max(high, low) + 1)
                    for name in parts[6 if bits else 1:]:
                        if name == ",":
                            continue
                        if bits is None:
                            self.port_nets.add(name)
                        else:
                            self.port_nets.update(f"{name}[{bit}]" for bit in bits)
                continue
            if head == "assign":
                left, index = net_name(parts, 1)
                if parts[index] != "=":
                    raise CheckError(f"netlist: cannot read assign to {left}")
                right, index = net_name(parts, index + 1)
                if index != len(parts):
                    raise CheckError(f"netlist: assign to {left} is not a plain net")
                self.alias[left] = right
                continue
            self.read_instance(parts, ports)

        # Nets only joined by an assign are one net.
        for left, right in self.alias.items():
            self.loads.setdefault(right, []).append(("", left))

    def read_instance(self, parts, ports):
        master, instance = parts[0], parts[1]
        if master not in ports:
            raise CheckError(f"netlist: {clean(instance)} is a {master}, which no Liberty file defines")
        if parts[2] != "(" or parts[-1] != ")":
            raise CheckError(f"netlist: cannot read instance {clean(instance)}")
        pins = {}
        index = 3
        while index < len(parts) - 1:
            if parts[index] != "." or parts[index + 2] != "(":
                raise CheckError(f"netlist: cannot read a pin of {clean(instance)}")
            pin = parts[index + 1]
            nets, index = connection(parts, index + 3)
            pins[pin] = nets
            if parts[index] == ",":
                index += 1
        self.cells[instance] = master
        self.pins[instance] = pins
        for pin, nets in pins.items():
            if pin not in ports[master]:
                raise CheckError(f"netlist: {master} has no pin {pin}")
            direction = ports[master][pin]
            for net in nets:
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"netlist: {clean(instance)}/{pin} has {len(nets)} nets")
        return nets[0]

    def source(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# CHAINS
def is_scan_flop(netlist, instance):
    return "SCD" in netlist.pins.get(instance, {}) and "SCE" in netlist.pins[instance]


def scan_loads(netlist, net, inverted, seen):
    """Scan inputs and ports that net reaches through buffers and inverters."""
    found = []
    if net in seen:
        raise CheckError(f"chain: loop through {net}")
    seen.add(net)
    if net in netlist.port_nets:
        found.append(("port", net, inverted))
    for instance, pin in netlist.loads.get(net, []):
        if instance == "":
            found += scan_loads(netlist, pin, inverted, seen)
            continue
        master = netlist.cells[instance]
        if pin == "SCD" and is_scan_flop(netlist, instance):
            found.append(("flop", instance, inverted))
        elif BUFFER.match(master) and pin == "A":
            found += scan_loads(netlist, netlist.net(instance, "X"), inverted, seen)
        elif INVERTER.match(master) and pin == "A":
            found += scan_loads(netlist, netlist.net(instance, "Y"), not inverted, seen)
    return found


def trace_chain(netlist, chain):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in netlist.port_nets or end not in netlist.port_nets:
        raise CheckError(f"chain {chain}: the netlist has no port {start} or {end}")
    members = []
    net = start
    inverted = False
    while True:
        reached = scan_loads(netlist, net, inverted, set())
        flops = [item for item in reached if item[0] == "flop"]
        ports = [item for item in reached if item[0] == "port" and item[1] != net]
        if any(item[1] == end for item in ports):
            if flops:
                raise CheckError(f"chain {chain}: {end} and a scan input share the net after "
                                 f"{clean(members[-1]) if members else start}")
            return members, [item for item in ports if item[1] == end][0][2]
        if len(flops) != 1:
            where = clean(members[-1]) if members else start
            names = ", ".join(clean(item[1]) for item in flops[:3])
            raise CheckError(f"chain {chain}: after {where} the chain reaches {len(flops)} scan inputs"
                             + (f" ({names})" if names else " and no scan_out port"))
        _, flop, inverted = flops[0]
        if flop in members:
            raise CheckError(f"chain {chain}: loops back to {clean(flop)}")
        members.append(flop)
        net = netlist.net(flop, "Q")


def clock_port(netlist, instance):
    net = netlist.source(netlist.net(instance, "CLK"))
    for _ in range(64):
        if net in netlist.port_nets:
            return net
        if net not in netlist.driver:
            raise CheckError(f"clock of {clean(instance)}: {clean(net)} has no driver")
        cell, _ = netlist.driver[net]
        master = netlist.cells[cell]
        if BUFFER.match(master) or INVERTER.match(master):
            net = netlist.source(netlist.net(cell, "A"))
        elif CLOCK_GATE.match(master):
            net = netlist.source(netlist.net(cell, "CLK"))
        else:
            raise CheckError(f"clock of {clean(instance)}: passes through {master} {clean(cell)}")
    raise CheckError(f"clock of {clean(instance)}: tree deeper than 64 cells")


# SYNCHRONIZERS FROM THE RTL
def synchronizer_paths():
    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    bodies = {}
    for path in design["files"]:
        with open(os.path.join(ROOT, path)) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            bodies[match.group(1)] = match.group(2)
    if design["top"] not in bodies:
        raise CheckError(f"RTL: no module {design['top']}")
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    instance = re.compile(rf"\b({'|'.join(map(re.escape, bodies))})\s*{parameters}(\w+)\s*\(")
    found = []

    def walk(module, prefix):
        for match in instance.finditer(bodies[module]):
            child, name = match.group(1), match.group(2)
            if child == module:
                continue
            if child in SYNCHRONIZERS:
                found.append(prefix + name)
            else:
                walk(child, prefix + name + ".")

    walk(design["top"], "")
    if not found:
        raise CheckError("RTL: found no instance of " + " or ".join(SYNCHRONIZERS))
    return found


def through_buffers(netlist, net):
    """The net that drives net, looking back through buffers and hold delay cells."""
    net = netlist.source(net)
    for _ in range(64):
        if net not in netlist.driver:
            return net
        cell, _ = netlist.driver[net]
        if not BUFFER.match(netlist.cells[cell]):
            return net
        net = netlist.source(netlist.net(cell, "A"))
    raise CheckError(f"netlist: {clean(net)} is reached through more than 64 buffers")


def synchronizer_flops(netlist, flops):
    """Each synchronizer's flops in the netlist, with the first stage marked."""
    result = []
    for path in synchronizer_paths():
        members = [flop for flop in flops if clean(flop).startswith(path + ".")]
        if len(members) < 2:
            raise CheckError(f"synchronizer {path}: {len(members)} flops in the netlist")
        outputs = {netlist.source(netlist.net(flop, "Q")) for flop in members}
        # The first stage is the one flop whose D does not come from another
        # stage. Hold repair can put delay cells between the stages.
        first = [flop for flop in members if through_buffers(netlist, netlist.net(flop, "D")) not in outputs]
        if len(first) != 1:
            raise CheckError(f"synchronizer {path}: cannot tell its first stage")
        for flop in members:
            result.append((flop, flop == first[0]))
    return result


# BENCH
def write_chain_file(path, chains, probes):
    lines = [f"localparam int CHAINS = {len(chains)};"]
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};")
    lines.append("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(c["inverted"])) for c in chains) + "};")
    lines.append("localparam bit ON_HCLK [CHAINS] = '{" + ", ".join(str(int(c["clock"] == "hclk")) for c in chains) + "};")
    lines.append(f"localparam int CYCLES = {2 * max(len(c['flops']) for c in chains) + 16};")
    lines.append(f"localparam int PROBES = {len(probes)};")
    names = ", ".join(f'"{clean(flop)}"' for flop, _ in probes)
    lines.append("localparam string PROBE_NAME [PROBES] = '{" + names + "};")
    lines.append("wire [PROBES-1:0] probe;")
    for index, (_, net) in enumerate(probes):
        lines.append(f"assign probe[{index}] = dut.{net};")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# In shift mode every flop takes SCD, so nothing that an SRAM drives reaches a
# flop and the macros can stand as stubs with their outputs at 0.
def write_sram_stubs(path, ports, masters):
    with open(path, "w") as output:
        for master in sorted(masters):
            declarations = []
            outputs = []
            for pin, (direction, width) in sorted(ports[master].items()):
                size = f" [{width - 1}:0]" if width > 1 else ""
                declarations.append(f"  {direction} wire{size} {pin}")
                if direction == "output":
                    outputs.append(f"  assign {pin} = '0;")
            output.write(f"module {master} (\n" + ",\n".join(declarations) + "\n);\n")
            output.write("\n".join(outputs) + "\nendmodule\n\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a database.")
    parser.add_argument("database", help="scan-stitched OpenDB database, e.g. build/place/acq.odb")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    arguments = parser.parse_args()
    database = os.path.abspath(arguments.database)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    settings = flow_settings.load(ROOT)

    # NETLIST AND CELL MODELS
    netlist_path = os.path.join(work, "acq.v")
    with open(os.path.join(work, "write_netlist.tcl"), "w") as script:
        script.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist_path}}}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", os.path.join(work, "write_netlist.tcl")],
        os.path.join(work, "openroad.log"))

    libraries = settings.list("slow_libs")
    cell_library = libraries[0]
    for library in libraries:
        if not os.path.isfile(library):
            raise CheckError(f"no Liberty file {library}")
    commands = "".join(f"read_liberty -lib {library}; " for library in libraries)
    commands += f"write_json {work}/ports.json; design -reset; "
    commands += f"read_liberty -ignore_miss_func {cell_library}; write_verilog -noattr {work}/cells.v"
    run(["yosys", "-q", "-p", commands], os.path.join(work, "yosys.log"))
    with open(os.path.join(work, "ports.json")) as source:
        modules = json.load(source)["modules"]
    ports = {name: {pin: value["direction"] for pin, value in module["ports"].items()}
             for name, module in modules.items()}
    widths = {name: {pin: (value["direction"], len(value["bits"])) for pin, value in module["ports"].items()}
              for name, module in modules.items()}

    netlist = Netlist(netlist_path, ports)
    flops = sorted(instance for instance in netlist.cells if is_scan_flop(netlist, instance))
    print(f"netlist: {len(netlist.cells)} cells, {len(flops)} scan flops")

    # CHAINS AND SYNCHRONIZERS
    chains = []
    on_chain = {}
    for chain in range(CHAINS):
        members, inverted = trace_chain(netlist, chain)
        if not members:
            raise CheckError(f"chain {chain}: no flops")
        clocks = {clock_port(netlist, flop) for flop in members}
        if len(clocks) != 1:
            raise CheckError(f"chain {chain}: flops on clocks {', '.join(sorted(clocks))}")
        for position, flop in enumerate(members):
            if flop in on_chain:
                raise CheckError(f"{clean(flop)} is on chains {on_chain[flop][0]} and {chain}")
            on_chain[flop] = (chain, position)
        chains.append({"flops": members, "inverted": inverted, "clock": clocks.pop()})
        print(f"chain {chain}: {len(members)} flops on {chains[-1]['clock']}"
              + (", inverted at scan_out" if inverted else ""))
    unknown = {chain["clock"] for chain in chains} - {"clk_acq", "hclk"}
    if unknown:
        raise CheckError(f"chains on clocks {', '.join(sorted(unknown))}")
    missing = [clean(flop) for flop in flops if flop not in on_chain]

    failures = []
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, e.g. {', '.join(missing[:3])}")
    synchronizers = synchronizer_flops(netlist, flops)
    probes = []
    for flop, first in synchronizers:
        if flop not in on_chain:
            failures.append(f"synchronizer flop {clean(flop)} is on no chain")
            continue
        chain, position = on_chain[flop]
        if first and position == len(chains[chain]["flops"]) - 1:
            failures.append(f"chain {chain} ends on the first stage {clean(flop)}")
        probes.append((flop, netlist.net(flop, "Q")))
    print(f"synchronizers: {len(synchronizers)} flops, first stages "
          + ", ".join(clean(flop) for flop, first in synchronizers if first))

    # SIMULATION
    write_chain_file(os.path.join(work, "scan_chains.svh"), chains, probes)
    macros = {master for master in netlist.cells.values() if master.startswith("RM_IHPSG13_")}
    write_sram_stubs(os.path.join(work, "sram_stubs.v"), widths, macros)
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "-O1", "-CFLAGS", "-O1",
         "--top-module", "scan_shift_tb", "--Mdir", build, "-I" + work,
         os.path.join(BENCH_DIR, "scan_shift_tb.sv"), os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.v"),
         os.path.join(work, "cells.v"), os.path.join(work, "sram_stubs.v"), netlist_path],
        os.path.join(work, "verilator.log"))
    # Flops start from random values, so a flop that does not shift cannot
    # pass by holding a value that the pattern happens to expect.
    simulation_log = os.path.join(work, "simulation.log")
    run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], simulation_log)

    # RESULTS
    with open(simulation_log) as source:
        lines = source.read().splitlines()
    chain_lines = {}
    probe_lines = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) (\d+) flops: (\d+) bits compared, (\d+) wrong", line)
        if match:
            chain_lines[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
        match = re.match(r"PROBE (\S+) zero (\d) one (\d)", line)
        if match:
            probe_lines[match.group(1)] = (match.group(2) == "1", match.group(3) == "1")
    for chain, data in enumerate(chains):
        length = len(data["flops"])
        if chain not in chain_lines:
            failures.append(f"chain {chain}: the bench printed no result")
            continue
        flops_seen, compared, wrong = chain_lines[chain]
        ok = flops_seen == length and compared >= length and wrong == 0
        print(f"{'PASS' if ok else 'FAIL'}  chain {chain} on {data['clock']}: {length} flops, "
              f"{compared} bits read back, {wrong} wrong")
        if not ok:
            failures.append(f"chain {chain}: {wrong} of {compared} bits wrong")
    for flop, first in synchronizers:
        name = clean(flop)
        if name not in probe_lines:
            if flop in on_chain:
                failures.append(f"{name}: the bench printed no result")
            continue
        zero, one = probe_lines[name]
        ok = zero and one
        held = {(True, True): "0 and 1", (True, False): "0 only", (False, True): "1 only"}
        print(f"{'PASS' if ok else 'FAIL'}  {name} held {held.get((zero, one), 'neither 0 nor 1')}")
        if not ok:
            failures.append(f"{name} did not hold both 0 and 1")
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    if len(verdicts) != 1 or verdicts[0] not in ("SCAN PASS", "SCAN FAIL"):
        failures.append("the bench did not finish: " + (verdicts[-1] if verdicts else "no verdict"))
    elif verdicts[0] == "SCAN FAIL" and not failures:
        failures.append("the bench reports a failure")
    return failures


if __name__ == "__main__":
    try:
        problems = main()
    except CheckError as error:
        problems = [str(error)]
    except (OSError, KeyError, ValueError) as error:
        problems = [f"the check could not run: {error}"]
    for problem in problems:
        print(f"FAIL  {problem}")
    print("scan shift " + ("failed" if problems else "passed"))
    sys.exit(1 if problems else 0)
