#!/usr/bin/env python3
# usage: openroad -python eco_image.py LAYOUT.odb IMAGE.png
# The flow's layout picture, with the ECO's new cells marked in magenta and a frame round them.
import runpy
import sys
from pathlib import Path

import odb

MARK = (220, 0, 200)
HALF_MARK = 4000

odb_path, image_path = sys.argv[1:]
picture = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "layout_image.py"
sys.argv = [str(picture), odb_path, image_path]
drawn = runpy.run_path(str(picture), run_name="__main__")

block = drawn["block"]
pixels = drawn["pixels"]
span = drawn["span"]
fill = drawn["fill"]
added = [inst for inst in block.getInsts() if "/eco_cell_" in inst.getName()]
if not added:
    sys.exit("eco image: no ECO cells in the database")

for inst in added:
    box = inst.getBBox()
    fill(odb.Rect(box.xMin() - HALF_MARK, box.yMin() - HALF_MARK, box.xMax() + HALF_MARK,
                  box.yMax() + HALF_MARK), MARK)

# frame
left = min(inst.getBBox().xMin() for inst in added) - 3 * HALF_MARK
bottom = min(inst.getBBox().yMin() for inst in added) - 3 * HALF_MARK
right = max(inst.getBBox().xMax() for inst in added) + 3 * HALF_MARK
top = max(inst.getBBox().yMax() for inst in added) + 3 * HALF_MARK
x1, y1, x2, y2 = span(odb.Rect(left, bottom, right, top))
for width in range(2):
    for column in range(x1, x2):
        pixels[y1 + width][column] = pixels[y2 - 1 - width][column] = MARK
    for row in range(y1, y2):
        pixels[row][x1 + width] = pixels[row][x2 - 1 - width] = MARK

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
chunk = drawn["chunk"]
struct = drawn["struct"]
zlib = drawn["zlib"]
size = drawn["SIZE"]
with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"{len(added)} ECO cells marked, frame {(right - left) / 1000:.0f} x {(top - bottom) / 1000:.0f} um")
