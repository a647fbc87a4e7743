# Placement picture of a database: macros grey, standard cells coloured by unit
# Usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE WIDTH_PIXELS
import struct
import sys
import zlib

import odb

database_path, picture_path, width = sys.argv[-3], sys.argv[-2], int(sys.argv[-1])

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

# Unit colours
colours = [
    ("u_capture", (230, 120, 40)),
    ("u_window", (220, 60, 60)),
    ("g_interp", (200, 40, 160)),
    ("u_peak", (150, 60, 200)),
    ("u_divider", (110, 80, 220)),
    ("u_result", (60, 90, 220)),
    ("u_edge", (40, 160, 200)),
    ("u_config", (40, 170, 120)),
    ("u_correct", (90, 180, 60)),
    ("u_input", (150, 190, 40)),
    ("u_pack", (200, 190, 40)),
    ("u_arbiter", (240, 160, 0)),
    ("u_clocks", (240, 40, 40)),
    ("u_sequencer", (240, 150, 40)),
    ("u_merge", (60, 90, 220)),
    ("u_calib", (40, 160, 200)),
    ("u_thickness", (40, 170, 120)),
    ("u_out", (150, 60, 200)),
    ("u_ahb", (200, 40, 160)),
    ("u_bridge", (90, 180, 60)),
]
background = (255, 255, 255)
other_cell = (150, 150, 150)
macro_fill = (205, 205, 205)
macro_edge = (60, 60, 60)

pixels = [bytearray(background * width) for _ in range(height)]


def paint(box, colour, outline=None):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(width, x1)):
            edge = outline and (y in (y0, y1 - 1) or x in (x0, x1 - 1))
            row[3 * x:3 * x + 3] = bytes(outline if edge else colour)


# Macros first, cells on top
instances = list(block.getInsts())
for inst in instances:
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), macro_fill, macro_edge)
for inst in instances:
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getName().startswith("sg13g2_fill"):
        continue
    name = inst.getName()
    colour = next((c for prefix, c in colours if prefix in name), other_cell)
    paint(inst.getBBox(), colour)

# PNG, eight bits per channel
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{picture_path}: {width} x {height} pixels")
