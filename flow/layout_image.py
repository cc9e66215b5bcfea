import re
import struct
import sys
import zlib

import numpy
from openroad import Design, Tech

# Placement picture: cells coloured by unit, macros with their pin edge
# marked, the reserved M7 bands shaded and the northern strip outlined.
UNIT_COLOURS = [
    (r"lane\D*0", (40, 90, 200)), (r"lane\D*1", (60, 130, 230)),
    (r"lane\D*2", (90, 160, 240)), (r"lane\D*3", (130, 190, 250)),
    (r"front", (60, 170, 80)), (r"fanout", (240, 150, 40)), (r"crossbar", (150, 80, 200)),
    (r"merge", (220, 60, 60)), (r"csr", (230, 210, 50)), (r"reset", (0, 0, 0)),
]
SCALE = 5  # pixels per micron

odb_path, png_path = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * SCALE) + 1
height = int(die.dy() / dbu * SCALE) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def pixels(x1, y1, x2, y2):
    column1, column2 = int(x1 / dbu * SCALE), max(int(x2 / dbu * SCALE), int(x1 / dbu * SCALE) + 1)
    row1, row2 = height - max(int(y2 / dbu * SCALE), int(y1 / dbu * SCALE) + 1), height - int(y1 / dbu * SCALE)
    return slice(max(row1, 0), max(row2, 0)), slice(max(column1, 0), max(column2, 0))


def fill(box, colour, alpha=1.0):
    rows, columns = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    image[rows, columns] = (alpha * numpy.array(colour) + (1 - alpha) * image[rows, columns]).astype(numpy.uint8)


def outline(box, colour):
    for edge in ((box.xMin(), box.yMin(), box.xMax(), box.yMin()), (box.xMin(), box.yMax(), box.xMax(), box.yMax()),
                 (box.xMin(), box.yMin(), box.xMin(), box.yMax()), (box.xMax(), box.yMin(), box.xMax(), box.yMax())):
        rows, columns = pixels(*edge)
        image[rows, columns] = colour


core = block.getCoreArea()
fill(core, (245, 245, 245))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    name = inst.getName()
    colour = (170, 170, 170)
    for pattern, unit_colour in UNIT_COLOURS:
        if re.search(pattern, name.split("/")[0]):
            colour = unit_colour
            break
    fill(inst.getBBox(), colour)

for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    fill(box, (110, 110, 110))
    outline(box, (30, 30, 30))
    pins = [i.getAvgXY() for i in inst.getITerms() if i.getSigType() not in ("POWER", "GROUND")]
    xs = [x for found, x, y in pins if found]
    if xs:
        edge = box.xMin() if sum(xs) / len(xs) < (box.xMin() + box.xMax()) / 2 else box.xMax() - 2 * dbu // SCALE
        rows, columns = pixels(edge, box.yMin(), edge + 2 * dbu // SCALE, box.yMax())
        image[rows, columns] = (250, 230, 0)

for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M7":
        fill(box, (255, 120, 160), 0.18)
for blockage in block.getBlockages():
    outline(blockage.getBBox(), (200, 0, 0))
outline(core, (0, 0, 0))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        rows, columns = pixels(x - dbu // 2, y - dbu // 2, x + dbu // 2, y + dbu // 2)
        image[rows, columns] = (0, 0, 0)

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    out.write(chunk(b"IEND", b""))
print(f"layout_image.py: {png_path} ({width} x {height})")
