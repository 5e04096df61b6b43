# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit tests/check_floorplan.py --results DIR --config flow/config.mk

import argparse
import re
import sys

try:
    import odb
except ImportError:
    print("check_floorplan: FAIL, needs openroad -python (no odb module)")
    sys.exit(1)

ROW_HEIGHT = 0.270
DIRECTORY_MASTER = "fakeram_256x128"
BUFFER_MASTER = "fakeregfile_128x64"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
NORTH_NAMES = {"irq", "scan_en", "clk", "rst_n", "mem_clk", "mem_rst_n", "cfg_clk", "cfg_rst_n"}

failures = []


def fail(message):
    failures.append(message)


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        print(f"check_floorplan: FAIL, cannot read {path}")
        sys.exit(1)
    return db.getChip().getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(block, synth_block, config):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    target = float(config["FLOORPLAN_ASPECT"])
    for name, (lx, ly, ux, uy) in (("die", die), ("core", core)):
        aspect = (ux - lx) / (uy - ly)
        if not 1.29 <= aspect <= 1.31 or abs(aspect - target) > 0.01:
            fail(f"{name} aspect {aspect:.4f}, not 1.3:1 west-east")

    area = 0.0
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight() / dbu / dbu
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = 100.0 * float(config["FLOORPLAN_UTILIZATION"])
    if abs(utilization - target) > 1.0 or abs(utilization - 46.0) > 1.0:
        fail(f"starting utilization {utilization:.2f}%, target 46%")
    return core, utilization


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def pin_side(inst, dbu):
    box = box_um(inst.getBBox(), dbu)
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        rect = iterm.getBBox()
        xs.append((rect.xMin() + rect.xMax()) / 2 / dbu)
    middle = (box[0] + box[2]) / 2
    west = sum(1 for x in xs if x < middle)
    return "west" if west > len(xs) / 2 else "east"


def check_macros(block, core, config):
    dbu = block.getDbUnitsPerMicron()
    directory = {}
    buffers = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == DIRECTORY_MASTER:
            match = re.search(r"bank\D{0,3}([0-3])\D.*u_ram_(lo|hi)", inst.getName())
            if match:
                directory[(int(match.group(1)), match.group(2))] = inst
        elif master == BUFFER_MASTER:
            match = re.search(r"u_databuf.*u_ram([0-3])", inst.getName())
            if match:
                buffers[int(match.group(1))] = inst
        else:
            continue
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {inst.getName()} is not fixed")

    if len(directory) != 8 or len(buffers) != 4:
        fail(f"found {len(directory)} directory and {len(buffers)} buffer macros, expected 8 and 4")
        return None

    # Directory row on the north edge, bank 0 at the west
    previous_east = None
    row_west = None
    for bank in range(4):
        low = directory[(bank, "lo")]
        high = directory[(bank, "hi")]
        low_box = box_um(low.getBBox(), dbu)
        high_box = box_um(high.getBBox(), dbu)
        for inst, box in ((low, low_box), (high, high_box)):
            if core[3] - box[3] > ROW_HEIGHT + 0.001:
                fail(f"{inst.getName()} is not on the north edge (top at {box[3]:.3f}, core {core[3]:.3f})")
        if row_west is None:
            row_west = low_box[0]
        if not low_box[2] <= high_box[0]:
            fail(f"bank {bank}: ways 0-3 are not west of ways 4-7")
        if pin_side(low, dbu) != "east" or pin_side(high, dbu) != "west":
            fail(f"bank {bank}: pin edges do not face each other")
        channel = high_box[0] - low_box[2]
        if not 14.0 <= channel <= 18.0:
            fail(f"bank {bank}: channel {channel:.2f} um, expected about 16")
        if previous_east is not None and abs(low_box[0] - previous_east) > 0.5:
            fail(f"bank {bank}: not back to back with bank {bank - 1} ({low_box[0] - previous_east:.2f} um)")
        previous_east = high_box[2]

    if row_west - core[0] < 20.0:
        fail(f"north-west clear area only {row_west - core[0]:.1f} um wide")

    # Buffer group: 2 x 2 in the south-east, pin edges facing its channel
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    boxes = {index: box_um(inst.getBBox(), dbu) for index, inst in buffers.items()}
    for index, box in boxes.items():
        if (box[0] + box[2]) / 2 < middle_x or (box[1] + box[3]) / 2 > middle_y:
            fail(f"{buffers[index].getName()} is not in the south-east")
    west_column = [i for i in boxes if abs(boxes[i][0] - min(b[0] for b in boxes.values())) < 0.5]
    east_column = [i for i in boxes if i not in west_column]
    if len(west_column) != 2 or len(east_column) != 2:
        fail("buffer macros do not form two columns of two")
    else:
        for index in west_column:
            if pin_side(buffers[index], dbu) != "east":
                fail(f"{buffers[index].getName()}: pins do not face the channel")
        for index in east_column:
            if pin_side(buffers[index], dbu) != "west":
                fail(f"{buffers[index].getName()}: pins do not face the channel")
        channel = min(boxes[i][0] for i in east_column) - max(boxes[i][2] for i in west_column)
        if channel < 8.0:
            fail(f"buffer channel {channel:.2f} um")
        east_room = core[2] - max(boxes[i][2] for i in east_column)
        if east_room < 20.0:
            fail(f"only {east_room:.1f} um for the memory interface east of the buffers")

    # Keep-outs: no standard cell within the row halo of a macro
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    keepouts = []
    for inst in list(directory.values()) + list(buffers.values()):
        lx, ly, ux, uy = box_um(inst.getBBox(), dbu)
        keepouts.append((lx - halo_x + 0.001, ly - halo_y + 0.001, ux + halo_x - 0.001, uy + halo_y - 0.001))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        lx, ly, ux, uy = box_um(inst.getBBox(), dbu)
        for klx, kly, kux, kuy in keepouts:
            if lx < kux and klx < ux and ly < kuy and kly < uy:
                intruders += 1
                break
    if intruders:
        fail(f"{intruders} cells inside macro halos")

    # Low-density areas for the revision B changes
    partial = [b for b in block.getBlockages() if 0 < b.getMaxDensity() < 100]
    if len(partial) < 2:
        fail(f"{len(partial)} partial blockages, expected the register block and intake areas")
    covers_clear_area = any(
        box_um(b.getBBox(), dbu)[0] <= core[0] + 0.01 and box_um(b.getBBox(), dbu)[3] >= core[3] - 0.01
        for b in partial)
    if not covers_clear_area:
        fail("no partial blockage over the north-west clear area")
    return row_west


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

def check_pins(block, core, row_west):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    middle = (core[1] + core[3]) / 2
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} is not placed")
            continue
        boxes = pins[0].getBoxes()
        layer = boxes[0].getTechLayer().getName()
        lx, ly, ux, uy = (boxes[0].xMin() / dbu, boxes[0].yMin() / dbu, boxes[0].xMax() / dbu, boxes[0].yMax() / dbu)
        if lx <= die[0] + 0.001:
            edge = "west"
        elif ux >= die[2] - 0.001:
            edge = "east"
        elif uy >= die[3] - 0.001:
            edge = "north"
        else:
            edge = "south"
        y = (ly + uy) / 2
        x = (lx + ux) / 2
        if name.startswith("cl_"):
            expected = edge == "west" and y >= middle
            wanted = "west, north half"
        elif name.startswith("fb_"):
            expected = edge == "west" and y < middle
            wanted = "west, south half"
        elif name.startswith("mc_"):
            expected = edge == "east"
            wanted = "east"
        elif name.startswith(("cfg_", "scan_")) or name in NORTH_NAMES:
            expected = edge == "north" and x < row_west
            wanted = "north, over the clear area"
        else:
            expected = False
            wanted = "a known interface"
        if not expected:
            fail(f"port {name} on the {edge} edge at ({x:.2f}, {y:.2f}), expected {wanted}")
        if layer not in SIGNAL_LAYERS:
            fail(f"port {name} on {layer}, outside M1-M7")
        counts[edge] = counts.get(edge, 0) + 1
    return counts


def check_layers(block, config):
    if config.get("MAX_ROUTING_LAYER") not in SIGNAL_LAYERS:
        fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, signals must stay on M1-M7")
    if config.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        fail(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            layers = set()
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        layers.add(wire.getTechLayer().getName())
            for layer in POWER_LAYERS:
                if layer not in layers:
                    fail(f"supply {net.getName()} has no {layer} mesh")
        else:
            wire = net.getWire()
            if wire is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in POWER_LAYERS:
                    fail(f"signal {net.getName()} routed on {layer.getName()}")
                    break


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def sdc_scan_clocks(path):
    clocks = {}
    with open(path) as sdc:
        for line in sdc:
            if "set_input_delay" in line and "scan_in" in line:
                clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?)?(\w+)", line)
                for index in re.findall(r"scan_in\\?\[(\d+)\\?\]", line):
                    if clock:
                        clocks[int(index)] = clock.group(1)
    return clocks


def next_scan_flop(net, flops):
    """The scan flop whose SI the net reaches through buffers, or None and
    the last net of the buffer tree, which holds the scan_out port."""
    queue = [net]
    visited = set()
    last = net
    while queue:
        net = queue.pop(0)
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        last = net
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getName() in flops and iterm.getMTerm().getName() == "SI":
                return inst, net
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    queue.append(output)
        if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
            return None, net
    return None, last


def check_scan(block, config, sdc_path):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        fail(f"{len(plain)} flops without scan, e.g. {plain[0]}")

    plan = []
    for entry in config["SCAN_CHAIN_DOMAINS"].split():
        clock, count = entry.split(":")
        plan += [clock] * int(count)
    if len(plan) != 16:
        fail(f"SCAN_CHAIN_DOMAINS gives {len(plan)} chains, expected 16")
    sdc_clocks = sdc_scan_clocks(sdc_path)

    seen = set()
    lengths = []
    for chain in range(16):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        members = []
        domains = set()
        while net is not None:
            flop, net = next_scan_flop(net, flops)
            if flop is None or len(members) > len(flops):
                break
            members.append(flop.getName())
            domains.add(clock_source(flop.findITerm("CLK")))
            net = flop.findITerm("QN").getNet()
        ends = [b.getName() for b in net.getBTerms()] if net is not None else []
        if f"scan_out[{chain}]" not in ends:
            fail(f"chain {chain} does not reach scan_out[{chain}]")
        if not members:
            fail(f"chain {chain} holds no flop")
            continue
        if len(domains) != 1:
            fail(f"chain {chain} crosses clock domains {sorted(d or '?' for d in domains)}")
        domain = next(iter(domains))
        if chain < len(plan) and domain != plan[chain]:
            fail(f"chain {chain} is in {domain}, the plan says {plan[chain]}")
        if sdc_clocks.get(chain) != domain:
            fail(f"chain {chain} is in {domain}, the SDC times scan_in[{chain}] on {sdc_clocks.get(chain)}")
        if seen & set(members):
            fail(f"chain {chain} shares flops with another chain")
        seen |= set(members)
        lengths.append(len(members))
    missing = len(flops) - len(seen)
    if missing:
        fail(f"{missing} scan flops are on no chain")
    return lengths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    config = settings(arguments.config)
    block = load(f"{arguments.results}/3_place.odb")
    synth_block = load(f"{arguments.results}/1_synth.odb")

    core, utilization = check_outline(block, synth_block, config)
    row_west = check_macros(block, core, config)
    counts = check_pins(block, core, row_west if row_west is not None else core[2])
    check_layers(block, config)
    lengths = check_scan(block, config, f"{arguments.results}/3_place.sdc")

    print(f"check_floorplan: utilization {utilization:.2f}%, pins by edge {counts}")
    if lengths:
        print(f"check_floorplan: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")
    for message in failures[:50]:
        print(f"FAIL: {message}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
