"""Quadrant picture after placement: partitions, macros, cells and ports."""
import os
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["QUADRANT_IMAGE_ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = 4.0 / block.getDbUnitsPerMicron()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

PARTITION = (b"\xdc\xdc\xdc", b"\x60\x60\x60")
MACRO = (b"\xa8\xc0\xe8", b"\x30\x50\x90")
BRIDGE_CELL = (b"\xe0\x90\x30", None)
CHANNEL_CELL = (b"\xc0\x20\x20", None)
REGION = b"\x20\x90\x20"
PORT = b"\x00\x00\x00"

# bridge region, the gap between u_stop1 and u_stop2
west = block.findInst("u_stop1").getBBox()
east = block.findInst("u_stop2").getBBox()
bridge = (west.xMax(), west.yMin(), east.xMin(), west.yMax())


def fill(x_min, y_min, x_max, y_max, color, outline=None):
    left = max(0, int((x_min - die.xMin()) * scale))
    right = min(width - 1, int((x_max - die.xMin()) * scale))
    top = max(0, int((die.yMax() - y_max) * scale))
    bottom = min(height - 1, int((die.yMax() - y_min) * scale))
    for y in range(top, bottom + 1):
        row = pixels[y]
        for x in range(left, right + 1):
            edge = y in (top, bottom) or x in (left, right)
            if outline and edge:
                row[3 * x:3 * x + 3] = outline
            elif color:
                row[3 * x:3 * x + 3] = color


for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.getName() == "ring_stop":
        kind = PARTITION
    elif master.isBlock():
        kind = MACRO
    elif master.getName().startswith("TAPCELL"):
        continue
    elif (bridge[0] <= (box.xMin() + box.xMax()) // 2 < bridge[2]
          and bridge[1] <= (box.yMin() + box.yMax()) // 2 < bridge[3]):
        kind = BRIDGE_CELL
    else:
        kind = CHANNEL_CELL
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), *kind)

fill(*bridge, None, REGION)

for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), PORT)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(os.environ["QUADRANT_IMAGE"], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    picture.write(chunk(b"IEND", b""))
if os.path.getsize(os.environ["QUADRANT_IMAGE"]) == 0:
    sys.exit("no picture written")
