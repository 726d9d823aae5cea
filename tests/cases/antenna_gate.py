#!/usr/bin/env python3
"""Writes a GDS that holds one transistor gate and the wire on it, in a top cell named
granville, for the project's stricter antenna check (scripts/antenna_strict.py).

The gate is GatPoly over Activ, 0.2 by 1.0 um (0.2 um2). Its poly rises to a contact, a
Metal1 pad and a Via1, and from there a Metal2 line 0.5 um wide runs --metal2-length um to
the east, so that Metal2 alone gives the gate a ratio of 2.5 times that length. With
--diode LAYER, an n-type diffusion of 1.0 um2 at the line's far end is joined to it: through
Metal1 and Via1 (LAYER metal1), or through a Via2, a Metal3 bridge and a Via2 back onto a
separate Metal2 stub over the diode (LAYER metal3), so that the diode joins only on a
higher metal.

'make antenna-cases' runs the check on four of them and fails unless each gives the result
it is built for; the GDS files are written into the build folder, not committed.
"""
import argparse

import klayout.db as db

LAYERS = {
    "activ": (1, 0),
    "gatpoly": (5, 0),
    "cont": (6, 0),
    "metal1": (8, 0),
    "metal2": (10, 0),
    "via1": (19, 0),
    "via2": (29, 0),
    "metal3": (30, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--metal2-length", type=float, required=True)
    parser.add_argument("--diode", choices=("metal1", "metal3"))
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("granville")

    def box(name, x1, y1, x2, y2):
        top.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x1, y1, x2, y2))

    # the transistor: gate 0.2 x 1.0 um, poly up to a contact pad on field oxide
    box("activ", 0.0, 0.0, 2.0, 1.0)
    box("gatpoly", 0.9, -0.3, 1.1, 2.0)
    box("gatpoly", 0.7, 2.0, 1.3, 2.8)
    box("cont", 0.92, 2.32, 1.08, 2.48)
    box("metal1", 0.75, 2.2, 1.25, 2.7)
    box("via1", 0.905, 2.305, 1.095, 2.495)
    end = 0.7 + args.metal2_length
    box("metal2", 0.7, 2.2, end, 2.7)
    if args.diode:
        # n-type diffusion, 1.0 x 1.0 um, 3 um north of the line's far end
        x1, x2 = end - 1.0, end
        box("activ", x1, 5.0, x2, 6.0)
        box("cont", x1 + 0.42, 5.42, x1 + 0.58, 5.58)
        box("metal1", x1 + 0.25, 5.25, x1 + 0.75, 5.75)
        box("via1", x1 + 0.405, 5.405, x1 + 0.595, 5.595)
        if args.diode == "metal1":
            box("metal1", x1 + 0.25, 2.2, x1 + 0.75, 5.75)
            box("via1", x1 + 0.405, 2.305, x1 + 0.595, 2.495)
        else:
            box("metal2", x1 + 0.25, 5.25, x1 + 0.75, 5.75)
            box("via2", x1 + 0.405, 5.405, x1 + 0.595, 5.595)
            box("via2", x1 + 0.405, 2.305, x1 + 0.595, 2.495)
            box("metal3", x1 + 0.25, 2.2, x1 + 0.75, 5.75)
    layout.write(args.output)


if __name__ == "__main__":
    main()
