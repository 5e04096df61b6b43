# ============================================================================
# layout_picture.py  Small PNG of cell density, congestion or IR drop
# ============================================================================
# openroad -python -exit flow/layout_picture.py
#   [--congestion | --ir CSV [--sources TOML]] DB PNG
import csv
import struct
import sys
import tomllib
import zlib

import odb

congestion = "--congestion" in sys.argv
ir_path = sys.argv[sys.argv.index("--ir") + 1] if "--ir" in sys.argv else None
sources_path = sys.argv[sys.argv.index("--sources") + 1] if "--sources" in sys.argv else None
db_path, png_path = [a for a in sys.argv[1:] if not a.startswith("-") and a not in (ir_path, sources_path)][-2:]
database = odb.dbDatabase.create()
odb.read_db(database, db_path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width_um = (die.xMax() - die.xMin()) / unit
height_um = (die.yMax() - die.yMin()) / unit

# one pixel per bin of the die; the drop map is finer, so that a feed point
# can be told from the via stack beside it
columns = 1440 if ir_path else 480
scale = columns / width_um
rows = int(height_um * scale) + 1
macro = [[False] * columns for _ in range(rows)]


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) / unit * scale)
    x1 = int((box.xMax() - die.xMin()) / unit * scale)
    y0 = int((box.yMin() - die.yMin()) / unit * scale)
    y1 = int((box.yMax() - die.yMin()) / unit * scale)
    return max(x0, 0), min(x1, columns - 1), max(y0, 0), min(y1, rows - 1)


for inst in block.getInsts():
    if inst.getMaster().isBlock():
        x0, x1, y0, y1 = pixel_box(inst.getBBox())
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                macro[y][x] = True


# Cell density, grey levels in steps of 20%
def density_colors():
    density = [[0.0] * columns for _ in range(rows)]
    pixel_area = (unit / scale) ** 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        box = inst.getBBox()
        x0, x1, y0, y1 = pixel_box(box)
        share = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area
        spread = (x1 - x0 + 1) * (y1 - y0 + 1)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                density[y][x] += share / spread

    def color(x, y):
        level = 255 - 40 * int(5 * min(density[y][x], 1.0))
        return (level, level, level)

    return color


# Global-route usage over capacity of M2 to M7 in each gcell: white below
# 50%, then yellow, orange and red by 15%, black over 100%
def congestion_colors():
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"layout_picture: {db_path} has no global route")
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]
    layers = [layer for layer in database.getTech().getLayers()
              if layer.getType() == "ROUTING" and 2 <= layer.getRoutingLevel() <= 7]
    fullest = {}
    for column in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            capacity = sum(grid.getCapacity(layer, column, row) for layer in layers)
            usage = sum(grid.getUsage(layer, column, row) for layer in layers)
            if capacity > 0:
                fullest[(column, row)] = usage / capacity
    if not fullest:
        sys.exit(f"layout_picture: {db_path} has no routing usage")
    share = [[0.0] * columns for _ in range(rows)]
    for (column, row), value in fullest.items():
        x0 = int((xs[column] - die.xMin()) / unit * scale)
        x1 = int((xs[column + 1] - die.xMin()) / unit * scale)
        y0 = int((ys[row] - die.yMin()) / unit * scale)
        y1 = int((ys[row + 1] - die.yMin()) / unit * scale)
        for y in range(max(y0, 0), min(y1, rows)):
            for x in range(max(x0, 0), min(x1, columns)):
                share[y][x] = value
    print(f"layout_picture: {len(fullest)} gcells, fullest {max(fullest.values()):.2f}, "
          f"{sum(v > 1.0 for v in fullest.values())} over capacity")
    steps = ((0.50, (255, 255, 255)), (0.65, (255, 240, 150)), (0.80, (255, 190, 80)),
             (1.00, (230, 80, 40)))

    def color(x, y):
        for limit, rgb in steps:
            if share[y][x] <= limit:
                return rgb
        return (0, 0, 0)

    return color


# Static drop of one rail from the sign-off run's voltage file, worst pin in
# each 1 um bin: white below 1% of the 0.7 V supply, yellow to 2%, orange to
# 2.5%, red to 3% and black over it. A macro has one row in the file and is
# filled with its own drop.
def ir_colors():
    supply = 0.7
    bins = {}
    macros = {inst.getName().replace("\\", ""): inst.getBBox()
              for inst in block.getInsts() if inst.getMaster().isBlock()}
    count = 0
    with open(ir_path) as table:
        for line in csv.DictReader(table):
            volts = float(line["Voltage"])
            value = volts if line["Terminal"] == "VSS" else supply - volts
            name = line["Instance"].replace("\\", "")
            if name in macros:
                x0, x1, y0, y1 = pixel_box(macros[name])
                for y in range(y0, y1 + 1):
                    for x in range(x0, x1 + 1):
                        macro_drop[y][x] = value
            else:
                key = (int(float(line["X location"])), int(float(line["Y location"])))
                bins[key] = max(bins.get(key, 0.0), value)
            count += 1
    if count == 0:
        sys.exit(f"layout_picture: {ir_path} has no pin voltages")
    worst = max(max(bins.values(), default=0.0), *(v for line in macro_drop for v in line if v is not None))
    print(f"layout_picture: {count} pins, worst drop {1000 * worst:.1f} mV ({100 * worst / supply:.2f}%)")
    steps = ((0.01, (255, 255, 255)), (0.02, (255, 240, 150)), (0.025, (255, 190, 80)),
             (0.03, (230, 80, 40)))

    def shade(value):
        for limit, rgb in steps:
            if value <= limit * supply:
                return rgb
        return (0, 0, 0)

    def color(x, y):
        if macro_drop[y][x] is not None:
            return shade(macro_drop[y][x])
        value = bins.get((int(x / scale), int(y / scale)))
        return (255, 255, 255) if value is None else shade(value)

    return color


# Supply metal of the rail over the drop map: M9 strap edges green, M8 strap
# edges grey, M8-M9 vias green and M7-M8 vias grey, feed points magenta
def grid_overlay():
    with open(ir_path) as table:
        net_name = next(csv.DictReader(table))["Terminal"]
    net = block.findNet(net_name)
    marks = {}

    def paint(box, rgb, edges=None):
        x0, x1, y0, y1 = pixel_box(box)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if edges == "vertical" and x not in (x0, x1) or edges == "horizontal" and y not in (y0, y1):
                    continue
                marks[(x, y)] = rgb

    green, grey, magenta = (0, 140, 60), (120, 120, 120), (220, 0, 220)
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                via = wire.getTechVia() or wire.getBlockVia()
                top = via.getTopLayer().getName()
                if top == "M9":
                    paint(wire, green)
                elif top == "M8":
                    paint(wire, grey)
            elif wire.getTechLayer().getName() == "M9":
                paint(wire, green, "vertical")
            elif wire.getTechLayer().getName() == "M8":
                paint(wire, grey, "horizontal")
    if sources_path:
        with open(sources_path, "rb") as stream:
            points = tomllib.load(stream)["power"]["sources"].get(net_name, [])
        for _, x_um, y_um in points:
            x, y = int(x_um * scale), int(y_um * scale)
            for step in range(-6, 7):
                for dx, dy in ((step, -6), (step, 6), (-6, step), (6, step), (step, 0), (0, step)):
                    marks[(x + dx, y + dy)] = magenta
        print(f"layout_picture: {len(points)} feed points of {net_name}")
    return marks


macro_drop = [[None] * columns for _ in range(rows)]
marks = {}
if ir_path:
    color = ir_colors()
    marks = grid_overlay()
elif congestion:
    color = congestion_colors()
else:
    color = density_colors()


# rows of RGB, north at the top, macros blue; on the drop map a macro is
# outlined and shows its own drop
def pixel(x, y):
    if (x, y) in marks:
        return marks[(x, y)]
    if macro[y][x] and (macro_drop[y][x] is None or not all(
            macro[y + dy][x + dx] for dx, dy in ((-2, 0), (2, 0), (0, -2), (0, 2))
            if 0 <= x + dx < columns and 0 <= y + dy < rows)):
        return (60, 90, 170)
    return color(x, y)


raw = bytearray()
for y in reversed(range(rows)):
    raw.append(0)
    for x in range(columns):
        raw += bytes(pixel(x, y))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    out.write(chunk(b"IEND", b""))
