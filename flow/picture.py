import os
import struct
import zlib

import odb

SIZE = 800
COLOURS = {
    "background": (255, 255, 255),
    "die": (235, 235, 235),
    "core": (250, 250, 245),
    "pad": (90, 110, 160),
    "filler": (180, 190, 210),
    "cell": (70, 160, 90),
    "flop": (200, 120, 40),
    "keepout": (230, 200, 200),
    "channel": (240, 225, 170),
    "macro": (150, 40, 40),
}

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = SIZE / max(die.dx(), die.dy())
pixels = [bytearray(COLOURS["background"] * SIZE) for _ in range(SIZE)]


def fill(box, colour, outline=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(SIZE - 1, max(x0, int((box.xMax() - die.xMin()) * scale)))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(SIZE - 1, max(y0, int((box.yMax() - die.yMin()) * scale)))
    for y in range(y0, y1 + 1):
        row = pixels[SIZE - 1 - y]
        if outline and y not in (y0, y1):
            for x in (x0, x1):
                row[3 * x:3 * x + 3] = bytes(colour)
        else:
            row[3 * x0:3 * x1 + 3] = bytes(colour) * (x1 - x0 + 1)


# Floorplan
fill(die, COLOURS["die"])
fill(block.getCoreArea(), COLOURS["core"])
for blockage in block.getBlockages():
    fill(blockage.getBBox(), COLOURS["channel" if blockage.isSoft() else "keepout"])

# Instances
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        continue
    if master.getType().startswith(("PAD", "COVER")):
        name = master.getName()
        fill(inst.getBBox(), COLOURS["filler" if "Filler" in name or "Corner" in name else "pad"])
    else:
        fill(inst.getBBox(), COLOURS["flop" if "df" in master.getName() else "cell"])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), COLOURS["macro"])
        fill(inst.getBBox(), (0, 0, 0), outline=True)

# PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["PICTURE_PNG"], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
