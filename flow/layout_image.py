import os
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()
die = block.getDieArea()
width = int(os.environ.get("WIDTH", "600"))
scale = width / die.dx()
height = int(round(die.dy() * scale))
image = numpy.full((height, width, 3), 255.0)


def pixels(x0, y0, x1, y1):
    col0 = min(width - 1, max(0, int((x0 - die.xMin()) * scale)))
    col1 = min(width, max(col0 + 1, int(numpy.ceil((x1 - die.xMin()) * scale))))
    row0 = min(height - 1, max(0, height - int(numpy.ceil((y1 - die.yMin()) * scale))))
    row1 = min(height, max(row0 + 1, height - int((y0 - die.yMin()) * scale)))
    return slice(row0, row1), slice(col0, col1)


def paint(box, colour, alpha=1.0):
    rows, cols = pixels(*box)
    image[rows, cols] = (1 - alpha) * image[rows, cols] + alpha * numpy.array(colour, dtype=float)


def frame(box, colour):
    x0, y0, x1, y1 = box
    line = 1 / scale
    for edge in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
        paint(edge, colour)


core = block.getCoreArea()
paint((core.xMin(), core.yMin(), core.xMax(), core.yMax()), (238, 238, 238))

# STANDARD CELLS
density = numpy.zeros((height, width))
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    rows, cols = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    density[rows, cols] += 1
    if master.getName().startswith(("SDF", "DFF", "DLL")):
        flops.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
shade = numpy.clip(density / 2.0, 0, 1)[..., None]
image = (1 - 0.75 * shade) * image + 0.75 * shade * numpy.array([120.0, 120.0, 120.0])
for box in flops:
    paint(box, (40, 80, 200), 0.6)

# BLOCKAGES AND BUS BANDS
for blockage in block.getBlockages():
    box = blockage.getBBox()
    paint((box.xMin(), box.yMin(), box.xMax(), box.yMax()), (240, 200, 60), 0.35)
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M6":
        paint((box.xMin(), box.yMin(), box.xMax(), box.yMax()), (80, 190, 80), 0.25)

# MACROS
mark = 2 / scale
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    paint(outline, (170, 200, 240))
    frame(outline, (30, 30, 90))
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        paint((pin.xMin() - mark, pin.yMin(), pin.xMax() + mark, pin.yMax()), (200, 40, 40))

# PINS
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        paint((box.xMin() - mark, box.yMin() - mark, box.xMax() + mark, box.yMax() + mark), (200, 40, 40))
frame((die.xMin(), die.yMin(), die.xMax(), die.yMax()), (0, 0, 0))

# PNG
raw = b"".join(b"\x00" + row.tobytes() for row in numpy.clip(image, 0, 255).astype(numpy.uint8))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["PNG"], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
