#!/usr/bin/env python3
"""Writes a GDS that holds the south side of the core ring on TopMetal2 alone: the VSS ring,
346 to 2354 um in x from y 348.88 um up, and the VDD ring, 332 to 2368 um in x, SPACING below
it, both WIDTH wide (10 um unless --width says otherwise), in a top cell named granville.

At --spacing 4.0 scripts/tm2_wide_space.py finds one TM2.bR marker, at (1350.00, 346.88); at
5.0 it finds none, and with --width 5.0 (no line wider than 5.0 um) none at 4.0 either.
'make tm2-cases' runs it on the three and fails unless each gives that result. The GDS files
are written into the build folder, not committed.
"""
import argparse

import klayout.db as db

TOP_METAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--spacing", type=float, required=True)
    parser.add_argument("--width", type=float, default=10.0, help="width of both rings, um")
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("granville")
    layer = layout.layer(*TOP_METAL2)
    vss_bottom = 348.88
    vdd_top = vss_bottom - args.spacing
    top.shapes(layer).insert(db.DBox(346.0, vss_bottom, 2354.0, vss_bottom + args.width))
    top.shapes(layer).insert(db.DBox(332.0, vdd_top - args.width, 2368.0, vdd_top))
    layout.write(args.output)


if __name__ == "__main__":
    main()
