#!/usr/bin/env python3
# ============================================================================
# sample_ports.py  Port sample and wrapper for the model check
# ============================================================================

import re
import sys
from pathlib import Path

DESIGN = "rosefinch_ha"
WRAPPER = "rosefinch_ha_model_top"

# outputs, then inputs: prefix and count, picked evenly over sorted names
OUTPUT_GROUPS = [("irq", 1), ("mc_", 8), ("cl_", 6), ("fb_", 6), ("cfg_", 3)]
INPUT_GROUPS = [("mc_", 8), ("cl_", 7), ("fb_", 7), ("cfg_", 2)]

PORT_DELAY = re.compile(
    r"set_(input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{([^}]+)\}\]$")
PORT_LOAD = re.compile(r"set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$")
CASE = re.compile(r"set_case_analysis \S+ \[get_ports \{([^}]+)\}\]$")
CLOCK_LINE = re.compile(r"(create_clock|set_clock_uncertainty|set_propagated_clock) ")
GLOBAL_DERATE = re.compile(r"set_timing_derate -(early|late) \S+\s*$")
TIE = re.compile(r"^\s*TIE(?:HI|LO)\w*\s+\S+\s*\(\s*\.[HL]\(\s*([^()\s]+)\s*\)\s*\)", re.M)
CONNECTION = re.compile(r"\.\\?[\w\[\].$]+\s*\(\s*([^()\s]+)\s*\)")


def fail(message):
    print(f"FAIL prepare: {message}")
    sys.exit(1)


def natural(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def spread(items, count):
    return [items[int((i + 0.5) * len(items) / count)] for i in range(count)]


def pick(names, count):
    if len(names) < count:
        fail(f"only {len(names)} candidates for a sample of {count}")
    buses = {}
    for name in sorted(names, key=natural):
        buses.setdefault(natural(name)[0], []).append(name)

    # middle bit of evenly spread buses, then evenly spread bits for the rest
    chosen = [buses[bus][len(buses[bus]) // 2]
              for bus in spread(sorted(buses), min(count, len(buses)))]
    rest = [name for name in sorted(names, key=natural) if name not in chosen]
    if count > len(chosen):
        chosen += spread(rest, count - len(chosen))
    return chosen


def main():
    if len(sys.argv) != 3:
        fail("usage: sample_ports.py VIEWS_DIR WORK_DIR")
    views, work = Path(sys.argv[1]), Path(sys.argv[2])
    sdc_file = views / f"{DESIGN}_func.sdc"
    netlist_file = views / f"{DESIGN}.v"
    for path in (sdc_file, netlist_file):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} missing or empty")

    # Constraints without drivers
    sdc_lines = sdc_file.read_text().splitlines()
    undriven = [line for line in sdc_lines if not line.startswith("set_driving_cell ")]
    (work / "func_undriven.sdc").write_text("\n".join(undriven) + "\n")

    port_clock = {"input": {}, "output": {}}
    loads, held = {}, set()
    for line in undriven:
        if match := PORT_DELAY.match(line):
            port_clock[match.group(1)][match.group(3)] = match.group(2)
        elif match := PORT_LOAD.match(line):
            loads[match.group(2)] = match.group(1)
        elif match := CASE.match(line):
            held.add(match.group(1))

    clock_ports = set(re.findall(r"create_clock .*\[get_ports \{(\w+)\}\]", "\n".join(undriven)))
    if not clock_ports:
        fail(f"no clocks in {sdc_file}")

    # Netlist ports and their connections
    netlist = netlist_file.read_text()
    header_end = netlist.find(";", netlist.find(f"module {DESIGN} ("))
    body_start = netlist.find("\n", header_end)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;",
                              netlist[body_start:body_start + 200000], re.M)
    if not declarations:
        fail(f"no port declarations in {netlist_file}")
    connected = set(CONNECTION.findall(netlist))
    connected.update(re.findall(r"^\s*assign\s+([^\s=]+)\s*=", netlist, re.M))
    tied = set(TIE.findall(netlist))

    # Timed functional ports only: no clocks, resets, scan, held or tied ports
    def candidates(direction, prefix):
        return [port for port in port_clock[direction]
                if port.startswith(prefix) and port in connected and port not in tied
                and port not in clock_ports and port not in held
                and not port.startswith("scan_") and "rst" not in port]

    samples = []
    for prefix, count in OUTPUT_GROUPS:
        for port in pick(candidates("output", prefix), count):
            if port not in loads:
                fail(f"no set_load on output {port}")
            samples.append(("output", port, port_clock["output"][port], loads[port]))
    for prefix, count in INPUT_GROUPS:
        for port in pick(candidates("input", prefix), count):
            samples.append(("input", port, port_clock["input"][port], "-"))
    (work / "samples.txt").write_text("".join(" ".join(entry) + "\n" for entry in samples))

    # One-instance wrapper with the block's own port names
    names = [name for _, _, name in declarations]
    lines = [f"module {WRAPPER} ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append(f"  {DESIGN} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    (work / "wrapper.v").write_text("\n".join(lines) + "\n")

    # The func SDC's global derates are kept: STA applies them to the
    # model's arcs as a top that shares the block's OCV settings would.
    wrapper_sdc = [line for line in undriven if CLOCK_LINE.match(line) or GLOBAL_DERATE.match(line)]
    wrapper_sdc += [f"set_load -pin_load {load} [get_ports {{{port}}}]"
                    for port, load in sorted(loads.items())]
    (work / "wrapper.sdc").write_text("\n".join(wrapper_sdc) + "\n")

    print(f"prepare: {sum(s[0] == 'output' for s in samples)} outputs, "
          f"{sum(s[0] == 'input' for s in samples)} inputs, {len(declarations)} port declarations")


if __name__ == "__main__":
    main()
