# Picture of the placed ring_stop: macros, flops, other cells and pins
import os
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
if odb.read_db(database, os.environ["RING_STOP_DB"]) is None:
    sys.exit("image: cannot read " + os.environ["RING_STOP_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = 10.0 / block.getDbUnitsPerMicron()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(box, color, outline=None):
    left = max(0, int((box.xMin() - die.xMin()) * scale))
    right = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    top = max(0, int((die.yMax() - box.yMax()) * scale))
    bottom = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(top, bottom + 1):
        row = pixels[y]
        for x in range(left, right + 1):
            edge = outline and (y in (top, bottom) or x in (left, right))
            row[3 * x:3 * x + 3] = outline if edge else color


colors = {"macro": (b"\xc8\xd8\xf0", b"\x30\x50\x90"), "flop": (b"\x40\x90\x40", None),
          "tap": (b"\xb0\xb0\xb0", None), "cell": (b"\xe0\xa0\x40", None)}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        kind = "macro"
    elif master.getName().startswith(("SDFH", "DFF", "DLL")):
        kind = "flop"
    elif master.getName().startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    fill(inst.getBBox(), *colors[kind])

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            grown = odb.Rect(box.xMin() - 40, box.yMin() - 40, box.xMax() + 40, box.yMax() + 40)
            fill(grown, b"\xc0\x20\x20")

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
          (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(os.environ["RING_STOP_IMAGE"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        image.write(struct.pack(">I", len(data)) + kind + data)
        image.write(struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
