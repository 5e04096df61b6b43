# ============================================================================
# layout_picture.py  Small PNG of a placed database
# ============================================================================
# openroad -python -exit flow/layout_picture.py DB PNG
import struct
import sys
import zlib

import odb

db_path, png_path = sys.argv[-2], sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, db_path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width_um = (die.xMax() - die.xMin()) / unit
height_um = (die.yMax() - die.yMin()) / unit

# one pixel per bin of the die
scale = 480 / width_um
columns = 480
rows = int(height_um * scale) + 1
density = [[0.0] * columns for _ in range(rows)]
macro = [[False] * columns for _ in range(rows)]


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) / unit * scale)
    x1 = int((box.xMax() - die.xMin()) / unit * scale)
    y0 = int((box.yMin() - die.yMin()) / unit * scale)
    y1 = int((box.yMax() - die.yMin()) / unit * scale)
    return max(x0, 0), min(x1, columns - 1), max(y0, 0), min(y1, rows - 1)


pixel_area = (unit / scale) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    x0, x1, y0, y1 = pixel_box(inst.getBBox())
    if master.isBlock():
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                macro[y][x] = True
        continue
    box = inst.getBBox()
    share = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area
    spread = (x1 - x0 + 1) * (y1 - y0 + 1)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            density[y][x] += share / spread

# rows of RGB, north at the top
raw = bytearray()
for y in reversed(range(rows)):
    raw.append(0)
    for x in range(columns):
        if macro[y][x]:
            raw += bytes((60, 90, 170))
        else:
            level = 255 - 40 * int(5 * min(density[y][x], 1.0))
            raw += bytes((level, level, level))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    out.write(chunk(b"IEND", b""))
