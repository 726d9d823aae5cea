#!/usr/bin/env python3
# usage: openroad -python layout_image.py LAYOUT.odb IMAGE.png
import struct
import sys
import zlib

import odb

SIZE = 1000
COLOURS = {
    "input": (60, 160, 60),
    "output": (50, 90, 200),
    "analog": (150, 60, 170),
    "supply": (200, 60, 40),
    "ring": (215, 215, 215),
    "sram": (235, 200, 80),
    "sram_pins": (150, 110, 0),
    "monitor": (230, 150, 150),
    "lockup": (220, 0, 0),
}

odb_path, image_path = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = SIZE / max(die.dx(), die.dy())
pixels = [[(255, 255, 255)] * SIZE for _ in range(SIZE)]
density = [[0.0] * SIZE for _ in range(SIZE)]


def span(box):
    x1 = int((box.xMin() - die.xMin()) * scale)
    x2 = max(x1 + 1, int((box.xMax() - die.xMin()) * scale))
    y1 = int((die.yMax() - box.yMax()) * scale)
    y2 = max(y1 + 1, int((die.yMax() - box.yMin()) * scale))
    return max(x1, 0), max(y1, 0), min(x2, SIZE), min(y2, SIZE)


def fill(box, colour, outline=None):
    x1, y1, x2, y2 = span(box)
    for row in range(y1, y2):
        for column in range(x1, x2):
            edge = row in (y1, y2 - 1) or column in (x1, x2 - 1)
            pixels[row][column] = outline if outline and edge else colour


# pad ring, macros and cells
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    box = inst.getBBox()
    if name.startswith(("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOV")):
        fill(box, COLOURS["supply"], (0, 0, 0))
    elif name.startswith(("sg13g2_IOPadIn",)):
        fill(box, COLOURS["input"], (0, 0, 0))
    elif name.startswith(("sg13g2_IOPadOut", "sg13g2_IOPadTri")):
        fill(box, COLOURS["output"], (0, 0, 0))
    elif name.startswith("sg13g2_IOPadAnalog"):
        fill(box, COLOURS["analog"], (0, 0, 0))
    elif name.startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        fill(box, COLOURS["ring"])
    elif name == "process_monitor":
        fill(box, COLOURS["monitor"], (120, 0, 0))
    elif master.getType() == "BLOCK":
        fill(box, COLOURS["sram"], (0, 0, 0))
        pin_edge = odb.Rect(box.xMin(), box.yMax() - 3000, box.xMax(), box.yMax()) \
            if inst.getOrient() == "MX" else odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + 3000)
        fill(pin_edge, COLOURS["sram_pins"])
    elif master.getType() == "CORE":
        x1, y1, x2, y2 = span(box)
        share = (box.getDX() * box.getDY()) * scale * scale / max((x2 - x1) * (y2 - y1), 1)
        for row in range(y1, y2):
            for column in range(x1, x2):
                density[row][column] += share

for row in range(SIZE):
    for column in range(SIZE):
        if density[row][column] > 0:
            shade = int(230 - 200 * min(density[row][column], 1.0))
            pixels[row][column] = (shade, shade, shade + 15 if shade < 240 else shade)
# signal routing, where there is any, tints the picture blue by wire density
wiring = [[0] * SIZE for _ in range(SIZE)]
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
routed = False
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    routed = True
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            x1, y1, x2, y2 = span(shape)
            for row in range(y1, y2):
                for column in range(x1, x2):
                    wiring[row][column] += 1
if routed:
    for row in range(SIZE):
        for column in range(SIZE):
            if wiring[row][column]:
                share = min(wiring[row][column] / 12.0, 1.0)
                red, green, blue = pixels[row][column]
                pixels[row][column] = (int(red * (1 - 0.7 * share)), int(green * (1 - 0.5 * share)),
                                       int(blue + (255 - blue) * 0.6 * share))

for inst in block.getInsts():
    if inst.getMaster().getName() == "sg13g2_dllrq_1":
        box = inst.getBBox()
        fill(odb.Rect(box.xMin() - 8000, box.yMin() - 8000, box.xMax() + 8000, box.yMax() + 8000),
             COLOURS["lockup"])

core = block.getCoreArea()
x1, y1, x2, y2 = span(core)
for column in range(x1, x2):
    pixels[y1][column] = pixels[y2 - 1][column] = (0, 0, 0)
for row in range(y1, y2):
    pixels[row][x1] = pixels[row][x2 - 1] = (0, 0, 0)

# png
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
