#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py  Shift simulation through every scan chain
# ============================================================================
#
#   python3 tests/scan/check_scan_shift.py --odb DB.odb [--build DIR]

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16
CLOCKS = ("clk", "mem_clk", "cfg_clk")
EXTRA_CYCLES = 256

failures = []
traced = {}


def fail(message):
    failures.append(message)


def verdict():
    listed = " ".join(f"{chain}:{traced.get(chain, '-')}" for chain in range(CHAINS))
    for message in failures[:40]:
        print(f"FAIL: {message}")
    if len(failures) > 40:
        print(f"FAIL: ... {len(failures) - 40} more")
    state = "FAIL" if failures else "PASS"
    print(f"check_scan_shift: {state}, chain lengths {listed}")
    sys.exit(1 if failures else 0)


def stop(message):
    fail(message)
    verdict()


def run(command, log_path, timeout, env=None):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
        except FileNotFoundError:
            stop(f"{command[0]} not found")
        # A time-out ends the whole process group, compilers included
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            stop(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    return code, text, time.time() - started


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            stop(f"netlist: cannot read at '{text[position:position + 40]}'")
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group(kind)))
        position = match.end()
    return found


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    with open(path) as source:
        items = tokens(source.read())
    netlist = Netlist()
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(items):
            stop("netlist: unexpected end of file")
        kind, value = items[index]
        if expected is not None and value != expected:
            stop(f"netlist: expected '{expected}', found '{value}' at token {index}")
        index += 1
        return kind, value

    def peek():
        return items[index][1] if index < len(items) else None

    def identifier():
        kind, value = take()
        if kind not in ("name", "escaped"):
            stop(f"netlist: expected a name, found '{value}'")
        return value

    # Net references are bits: a name, a bit of a bus, a constant or a
    # concatenation of those
    def expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        kind, value = take()
        if kind == "number":
            return [("const", value)]
        if kind not in ("name", "escaped"):
            stop(f"netlist: expected a net, found '{value}'")
        if kind == "name" and peek() == "[":
            take("[")
            _, bit = take()
            if peek() == ":":
                stop(f"netlist: part select of {value} is not read")
            take("]")
            return [f"{value}[{bit}]"]
        return [value]

    def width_range():
        take("[")
        _, high = take()
        take(":")
        _, low = take()
        take("]")
        return int(high), int(low)

    take("module")
    netlist.name = identifier()
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")

    while peek() != "endmodule":
        word = peek()
        if word in ("input", "output", "inout", "wire"):
            take()
            bits = None
            if peek() == "[":
                bits = width_range()
            names = [identifier()]
            while peek() == ",":
                take(",")
                names.append(identifier())
            take(";")
            if word != "wire":
                for name in names:
                    netlist.ports[name] = (word, bits)
        elif word == "assign":
            take()
            target = expression()
            take("=")
            value = expression()
            take(";")
            if len(target) != len(value):
                stop(f"netlist: assign of {len(value)} bits to {len(target)}")
            netlist.assigns += list(zip(target, value))
        else:
            cell = identifier()
            name = identifier()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = identifier()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if name in netlist.instances:
                stop(f"netlist: instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
    return netlist


# The stitcher names some buffers and their nets alike, which Verilog
# forbids, so the simulated copy renames those instances.
def rename_clashes(netlist, path, out_path):
    nets = set()
    for _, pins in netlist.instances.values():
        for bits in pins.values():
            for bit in bits:
                if isinstance(bit, str):
                    nets.add(bit if bit.startswith("\\") else bit.split("[")[0])
    clashes = {name for name in netlist.instances if name in nets}
    header = re.compile(r"^(\s*\S+\s+)(\S+)(\s+\()")
    with open(path) as source, open(out_path, "w") as out:
        for line in source:
            match = header.match(line)
            if match and match.group(2) in clashes:
                line = f"{match.group(1)}{match.group(2)}_instance{line[match.end(2):]}"
            out.write(line)
    return len(clashes)


def port_bits(netlist, name):
    direction, bits = netlist.ports[name]
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def liberty_files(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    found = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavor in ("LVT", "RVT", "SLVT"):
            pattern = re.compile(rf"asap7sc7p5t_{group}_{flavor}_TT_nldm_2\d+\.lib(\.gz)?$")
            names = sorted(n for n in os.listdir(folder) if pattern.match(n))
            if not names:
                stop(f"no {group} {flavor} TT Liberty in {folder}")
            found.append(os.path.join(folder, names[0]))
    return found


def build_cell_models(flow_home, build):
    # Only cells without a Liberty function are skipped. The clock gates are
    # among them, and get a model of their own below.
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files(flow_home))
    script += f"write_verilog -noattr {build}/cells.v; write_json {build}/cells.json"
    code, text, _ = run(["yosys", "-q", "-p", script], f"{build}/yosys.log", 300)
    if code != 0 or not os.path.exists(f"{build}/cells.json"):
        stop(f"yosys could not read the Liberty files (log {build}/yosys.log)")
    with open(f"{build}/cells.json") as source:
        modules = json.load(source)["modules"]

    library = {}
    for name, module in modules.items():
        ports = module["ports"]
        directions = {pin: port["direction"] for pin, port in ports.items()}
        types = [cell["type"] for cell in module["cells"].values()]
        kind = "logic"
        if any("dff" in t.lower() for t in types):
            kind = "flop"
        elif any("dlatch" in t.lower() for t in types):
            kind = "latch"
        inputs = [p for p, d in directions.items() if d == "input"]
        outputs = [p for p, d in directions.items() if d == "output"]
        inverting = None
        if len(inputs) == 1 and len(outputs) == 1:
            input_bits = ports[inputs[0]]["bits"]
            output_bits = ports[outputs[0]]["bits"]
            if not types and input_bits == output_bits:
                inverting = False
            elif types == ["$_NOT_"]:
                inverting = True
        library[name] = {"directions": directions, "kind": kind, "inverting": inverting,
                         "input": inputs[0] if inputs else None,
                         "output": outputs[0] if outputs else None}
    return library


ICG_MODEL = """
module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def macro_model(project, cell):
    path = os.path.join(project, "tb", "models", f"{cell}.sv")
    if not os.path.exists(path):
        return None, None
    with open(path) as source:
        text = source.read()
    directions = {}
    declaration = r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)"
    for direction, name in re.findall(declaration, text):
        directions[name] = direction
    return path, directions


def complete_library(netlist, library, project, build):
    extra = []
    sources = []
    used = {cell for cell, _ in netlist.instances.values()}
    for cell in sorted(used - set(library)):
        pins = set()
        for kind, connections in netlist.instances.values():
            if kind == cell:
                pins |= set(connections)
        if re.match(r"ICGx\w+_ASAP7_75t_(L|R|SL)$", cell):
            extra.append(ICG_MODEL.format(name=cell))
            library[cell] = {"directions": {"GCLK": "output", "ENA": "input", "SE": "input",
                                            "CLK": "input"},
                             "kind": "clock gate", "inverting": None, "input": None, "output": None}
            continue
        path, directions = macro_model(project, cell)
        if path:
            sources.append(path)
            library[cell] = {"directions": directions, "kind": "macro", "inverting": None,
                             "input": None, "output": None}
            continue
        if not pins:
            # Taps, fillers and decaps carry no signal
            extra.append(f"\nmodule {cell} ();\nendmodule\n")
            library[cell] = {"directions": {}, "kind": "physical", "inverting": None,
                             "input": None, "output": None}
            continue
        stop(f"no model for {cell} (pins {sorted(pins)})")
    with open(f"{build}/extra_cells.v", "w") as out:
        out.write("".join(extra))

    # The directory macro's model takes its bit flips from the bench's package
    if sources:
        sources.insert(0, os.path.join(project, "tb", "ha_tb_fault_pkg.sv"))
    return sources + [f"{build}/extra_cells.v"]


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chains(netlist, library):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        directions = library[cell]["directions"]
        for pin, bits in pins.items():
            direction = directions.get(pin)
            if direction is None and bits:
                fail(f"{name}: pin {pin} is not a pin of {cell}")
                continue
            if direction == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))
    aliases = {}
    for target, value in netlist.assigns:
        aliases.setdefault(value, []).append(target)

    inputs = [f"scan_in[{chain}]" for chain in range(CHAINS)]
    outputs = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    if set(port_bits(netlist, "scan_in")) != set(inputs) or \
            set(port_bits(netlist, "scan_out")) != set(outputs):
        stop(f"scan ports are not scan_in[{CHAINS - 1}:0] and scan_out[{CHAINS - 1}:0]")
    scan_out_bits = {bit: chain for chain, bit in enumerate(outputs)}

    def scan_flop(cell):
        entry = library[cell]
        return entry["kind"] == "flop" and "SI" in entry["directions"]

    # Scan inputs and scan outputs reached from a net through buffers and
    # inverters, with the inversions on the way
    def reach(net):
        ends = []
        stack = [(net, 0, 0, 0)]
        seen = set()
        while stack:
            bit, inversions, stages, depth = stack.pop()
            if bit in seen or depth > 64:
                continue
            seen.add(bit)
            if bit in scan_out_bits:
                ends.append(("port", scan_out_bits[bit], inversions, stages))
            for target in aliases.get(bit, []):
                stack.append((target, inversions, stages, depth + 1))
            for name, pin in loads.get(bit, []):
                cell, pins = netlist.instances[name]
                entry = library[cell]
                if scan_flop(cell) and pin == "SI":
                    ends.append(("flop", name, inversions, stages))
                elif entry["inverting"] is not None and pin == entry["input"]:
                    for out_bit in pins.get(entry["output"], []):
                        stack.append((out_bit, inversions + entry["inverting"], stages + 1,
                                      depth + 1))
        return ends

    chains = {}
    owner = {}
    buffers = 0
    for chain in range(CHAINS):
        members = []
        inversions = 0
        net = inputs[chain]
        while True:
            ends = reach(net)
            if len(ends) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                if not ends:
                    fail(f"chain {chain} stops after {where} ({len(members)} flops)")
                else:
                    listed = ", ".join(str(end[1]) for end in ends[:3])
                    fail(f"chain {chain} forks after {where} into {listed}")
                members = None
                break
            kind, target, steps, stages = ends[0]
            inversions += steps
            buffers += stages
            if kind == "port":
                if target != chain:
                    fail(f"chain {chain} ends on scan_out[{target}]")
                    members = None
                break
            if target in owner:
                fail(f"{target} is on chain {owner[target]} and chain {chain}")
                members = None
                break
            owner[target] = chain
            members.append(target)
            cell, pins = netlist.instances[target]
            output = "QN" if "QN" in pins else "Q"
            inversions += output == "QN"
            if not pins.get(output):
                fail(f"chain {chain} stops at {target}, whose {output} is open")
                members = None
                break
            net = pins[output][0]
        if members is not None:
            if not members:
                fail(f"chain {chain} holds no flop")
            chains[chain] = (members, inversions % 2)

    # Scan enable on every SE pin. The bench holds the other inputs low, so a
    # clock gate whose enable happens to be high would hide an SE that never
    # sees scan_en.
    enabled = set()
    stack = [("scan_en", 0)]
    while stack:
        bit, inversions = stack.pop()
        if (bit, inversions) in enabled:
            continue
        enabled.add((bit, inversions))
        for target in aliases.get(bit, []):
            stack.append((target, inversions))
        for name, pin in loads.get(bit, []):
            cell, pins = netlist.instances[name]
            entry = library[cell]
            if entry["inverting"] is not None and pin == entry["input"]:
                for out_bit in pins.get(entry["output"], []):
                    stack.append((out_bit, inversions ^ entry["inverting"]))
    gates = 0
    loose = []
    for name, (cell, pins) in netlist.instances.items():
        entry = library[cell]
        if entry["kind"] == "clock gate" or scan_flop(cell):
            gates += entry["kind"] == "clock gate"
            bits = pins.get("SE", [])
            if len(bits) != 1 or (bits[0], 0) not in enabled or (bits[0], 1) in enabled:
                loose.append(f"{name} ({cell})")
    if loose:
        fail(f"{len(loose)} SE pins do not follow scan_en, e.g. {', '.join(loose[:3])}")

    # Every state element on a chain
    unchained = []
    latches = []
    for name, (cell, _) in netlist.instances.items():
        kind = library[cell]["kind"]
        if kind == "flop" and name not in owner:
            unchained.append(f"{name} ({cell})")
        elif kind == "latch":
            latches.append(f"{name} ({cell})")
    if unchained:
        fail(f"{len(unchained)} flops on no chain, e.g. {', '.join(unchained[:3])}")
    if latches:
        fail(f"{len(latches)} latches outside the clock gates, e.g. {', '.join(latches[:3])}")
    flops = sum(1 for cell, _ in netlist.instances.values() if library[cell]["kind"] == "flop")
    return chains, flops, buffers, gates


# ----------------------------------------------------------------------------
# Chain domains
# ----------------------------------------------------------------------------

def chain_domains(config):
    with open(config) as source:
        match = re.search(r"^export\s+SCAN_CHAIN_DOMAINS\s*=\s*(.+)$", source.read(), re.MULTILINE)
    if match is None:
        stop(f"no SCAN_CHAIN_DOMAINS in {config}")
    domains = []
    for entry in match.group(1).split():
        clock, count = entry.split(":")
        domains += [clock] * int(count)
    if len(domains) != CHAINS:
        stop(f"SCAN_CHAIN_DOMAINS gives {len(domains)} chains, the design has {CHAINS}")
    return domains


# Every flop of a chain is clocked from the port that SCAN_CHAIN_DOMAINS
# names for it, through buffers, inverters and clock gates
def check_domains(netlist, library, chains, domains):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        directions = library[cell]["directions"]
        for pin, bits in pins.items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
    sources = {target: value for target, value in netlist.assigns}

    def clock_port(bit):
        for _ in range(64):
            if bit in CLOCKS:
                return bit
            if bit in sources:
                bit = sources[bit]
                continue
            if bit not in drivers:
                return None
            name, _ = drivers[bit]
            cell, pins = netlist.instances[name]
            entry = library[cell]
            if entry["kind"] == "clock gate":
                bit = pins["CLK"][0]
            elif entry["inverting"] is not None:
                bit = pins[entry["input"]][0]
            else:
                return None
        return None

    for chain, (members, _) in sorted(chains.items()):
        found = {}
        for flop in members:
            _, pins = netlist.instances[flop]
            port = clock_port(pins["CLK"][0]) if pins.get("CLK") else None
            found.setdefault(port, flop)
        if set(found) != {domains[chain]}:
            listed = ", ".join(f"{port} ({flop})" for port, flop in found.items())
            fail(f"chain {chain} should hold only {domains[chain]} flops, holds {listed}")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(netlist, chains, path):
    lengths = [len(chains[c][0]) for c in range(CHAINS)]
    inverted = [chains[c][1] for c in range(CHAINS)]
    cycles = max(lengths) + EXTRA_CYCLES
    connections = [f"    .{clock}(clock)" for clock in CLOCKS]
    connections += ["    .scan_en(1'b1)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    for name, (direction, bits) in sorted(netlist.ports.items()):
        if direction == "input" and name not in CLOCKS + ("scan_en", "scan_in"):
            connections.append(f"    .{name}('0)")
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int CYCLES = {cycles};",
        "  int length [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "  bit inverted [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  bit   shifted [CHAINS][CYCLES];",
        "  int   errors [CHAINS];",
        "  int   first_error [CHAINS];",
        "  int   compared [CHAINS];",
        "  int unsigned state [CHAINS];",
        "",
        f"  {netlist.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // xorshift32 stream for each chain",
        "  function automatic int unsigned next_state(int unsigned value);",
        "    value ^= value << 13;",
        "    value ^= value >> 17;",
        "    value ^= value << 5;",
        "    return value;",
        "  endfunction",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "      compared[chain] = 0;",
        "    end",
        "    #5;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state[chain] = next_state(state[chain]);",
        "        shifted[chain][cycle] = state[chain][16];",
        "        scan_in[chain] = state[chain][16];",
        "      end",
        "      #1;",
        "",
        "      // Output before this edge holds the bit shifted in length cycles ago",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= length[chain]) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== (shifted[chain][cycle - length[chain]] ^ inverted[chain])) begin",
        "            if (errors[chain] == 0)",
        "              first_error[chain] = cycle;",
        "            errors[chain]++;",
        "          end",
        "        end",
        "      end",
        "      #4 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"shift: chain %0d length %0d inverted %0d compared %0d errors %0d first %0d\",",
        "               chain, length[chain], inverted[chain], compared[chain], errors[chain],",
        "               first_error[chain]);",
        "    $display(\"shift: done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return cycles


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--build", default="build/owncheck/scan")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.dirname(HERE)),
                                                         "flow", "config.mk"))
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    project = os.path.dirname(os.path.dirname(HERE))
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    if not os.path.isfile(arguments.odb):
        stop(f"no database {arguments.odb}")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on the path")

    # Netlist from the database
    netlist_path = f"{build}/netlist.v"
    if os.path.exists(netlist_path):
        os.remove(netlist_path)
    env = dict(os.environ, ODB=os.path.abspath(arguments.odb), NETLIST=netlist_path)
    code, text, seconds = run(["openroad", "-no_splash", "-threads", "1", "-exit",
                               f"{HERE}/write_netlist.tcl"], f"{build}/write_netlist.log", 600, env)
    if code != 0 or "write_netlist: wrote" not in text or not os.path.exists(netlist_path):
        stop(f"openroad wrote no netlist (log {build}/write_netlist.log)")
    netlist = read_netlist(netlist_path)
    for port in CLOCKS + ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            stop(f"netlist has no port {port}")
    print(f"check_scan_shift: {len(netlist.instances)} instances in {netlist.name}, "
          f"netlist written in {seconds:.0f} s")

    # Models and chains
    library = build_cell_models(flow_home, build)
    sources = complete_library(netlist, library, project, build)
    chains, flops, buffers, gates = trace_chains(netlist, library)
    check_domains(netlist, library, chains, chain_domains(arguments.config))
    on_chains = sum(len(members) for members, _ in chains.values())
    print(f"check_scan_shift: {flops} flops, {on_chains} on {len(chains)} traced chains, "
          f"{buffers} buffers and inverters between them, {gates} clock gates")
    lengths = {chain: len(members) for chain, (members, _) in chains.items()}
    traced.update(lengths)
    inverting = [str(chain) for chain, (_, inverted) in sorted(chains.items()) if inverted]
    print(f"check_scan_shift: scan_out inverts scan_in on chains {' '.join(inverting) or 'none'}")
    if len(chains) != CHAINS:
        verdict()

    # Simulation
    simulated = f"{build}/netlist_sim.v"
    clashes = rename_clashes(netlist, netlist_path, simulated)
    if clashes:
        print(f"check_scan_shift: note: {clashes} instances share a net's name, renamed for Verilator")
    testbench = f"{build}/scan_shift_tb.sv"
    cycles = write_testbench(netlist, chains, testbench)
    object_dir = f"{build}/obj"
    shutil.rmtree(object_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique", "--output-split", "20000",
               "-CFLAGS", "-O1", "--top-module", "scan_shift_tb", "--Mdir", object_dir,
               "-o", "scan_shift", f"{build}/cells.v", *sources, simulated, testbench]
    code, text, seconds = run(command, f"{build}/verilator.log", arguments.timeout)
    if code != 0 or not os.path.exists(f"{object_dir}/scan_shift"):
        stop(f"verilator build failed (log {build}/verilator.log)")
    print(f"check_scan_shift: built in {seconds:.0f} s")

    # Flops start from random values, and the first bits out of each chain
    # are not compared
    code, text, seconds = run([f"{object_dir}/scan_shift", "+verilator+seed+7",
                               "+verilator+rand+reset+2"], f"{build}/simulation.log",
                              arguments.timeout)
    print(f"check_scan_shift: {cycles} shift cycles in {seconds:.0f} s")
    if code != 0 or "shift: done" not in text:
        stop(f"simulation did not finish (log {build}/simulation.log)")
    results = {}
    for line in text.splitlines():
        if not line.startswith("shift: chain"):
            continue
        match = re.match(r"shift: chain (\d+) length (\d+) inverted (\d) compared (\d+) "
                         r"errors (\d+) first (-?\d+)$", line)
        if match is None:
            stop(f"simulation: unparsed line '{line}'")
        chain, length, inverted, compared, errors, first = map(int, match.groups())
        results[chain] = (compared, errors, first)
        if length != lengths.get(chain):
            fail(f"chain {chain}: bench ran length {length}, trace gave {lengths.get(chain)}")
    for chain in range(CHAINS):
        if chain not in results:
            fail(f"chain {chain}: no result from the simulation")
            continue
        compared, errors, first = results[chain]
        if compared < EXTRA_CYCLES:
            fail(f"chain {chain}: only {compared} bits compared")
        if errors:
            fail(f"chain {chain}: {errors} of {compared} bits wrong at scan_out[{chain}], "
                 f"first at cycle {first}")
    verdict()


main()
