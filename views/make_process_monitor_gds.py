"""Write the placeholder GDS cell of the process monitor.

The cell holds fill shapes on the kit's fill datatypes and a TopMetal1 text
label for each pin of views/process_monitor.lef. Product engineering replaces
the cell, by name, with the monitor's layout.

Usage: $PYTHON_EXE views/make_process_monitor_gds.py OUTPUT.gds
"""

import sys

import klayout.db as db

SIZE = 610.0
MARGIN = 3.0

ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
METAL_FILLERS = [(8, 22), (10, 22), (30, 22), (50, 22), (67, 22)]
TOPMETAL1_TEXT = (126, 25)

# Activ squares in one row band, GatPoly strips in the next, kept 1.1 um
# apart (AFil.c, GFil.d): about 44% Activ and 17% GatPoly
ACTIV_SIDE = 4.5
ACTIV_PITCH = 5.5
POLY_LENGTH = 5.0
POLY_WIDTH = 1.6
POLY_PITCH = 5.8
FEOL_GAP = 1.1
ROW_PITCH = ACTIV_SIDE + FEOL_GAP + POLY_WIDTH + FEOL_GAP

# 2 x 5 um metal fill, 1.2 um apart, about 50% on every layer
METAL_SHORT = 2.0
METAL_LONG = 5.0
METAL_SPACE = 1.2

PINS = [
    ("PAD_A", 450.0, 605.0),
    ("PAD_B", 550.0, 605.0),
]
for strap in range(8):
    PINS.append(("VDD" if strap % 2 == 0 else "VSS", 40.0 + 75.0 * strap, 295.0))


def boxes(width, height, pitch_x, pitch_y, offset_y=0.0):
    y = MARGIN + offset_y
    while y + height <= SIZE - MARGIN:
        x = MARGIN
        while x + width <= SIZE - MARGIN:
            yield db.DBox(x, y, x + width, y + height)
            x += pitch_x
        y += pitch_y


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_process_monitor_gds.py OUTPUT.gds")

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("process_monitor")

    # front end fill
    activ = cell.shapes(layout.layer(*ACTIV_FILLER))
    for box in boxes(ACTIV_SIDE, ACTIV_SIDE, ACTIV_PITCH, ROW_PITCH):
        activ.insert(box)
    poly = cell.shapes(layout.layer(*GATPOLY_FILLER))
    for box in boxes(POLY_LENGTH, POLY_WIDTH, POLY_PITCH, ROW_PITCH, ACTIV_SIDE + FEOL_GAP):
        poly.insert(box)

    # metal fill, long side along each layer's routing direction
    for index, filler in enumerate(METAL_FILLERS):
        shapes = cell.shapes(layout.layer(*filler))
        if index % 2 == 0:
            width, height = METAL_LONG, METAL_SHORT
        else:
            width, height = METAL_SHORT, METAL_LONG
        for box in boxes(width, height, width + METAL_SPACE, height + METAL_SPACE):
            shapes.insert(box)

    # pin labels
    text = cell.shapes(layout.layer(*TOPMETAL1_TEXT))
    for name, x, y in PINS:
        text.insert(db.DText(name, db.DTrans(x, y)))

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
