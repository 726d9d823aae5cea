#!/usr/bin/env python3
"""Fails when a GDS breaks the kit's recommended TopMetal2 rule TM2.bR: the space between
TopMetal2 lines, where at least one line is wider than 5.0 um and the parallel run is more
than 50.0 um, is at least 5.0 um (not checked inside IND regions).

Sign-off's drc runs the kit's TM2.bR, a separation check between TopMetal2 and its own part
wider than 5.0 um. It reports a wide line beside a narrow one, but misses a space between two
lines that are both wider than 5.0 um, such as the core ring's: KLayout's separation check
passes a pair of polygons of which one overlaps a polygon of the other layer, and each of two
wide lines overlaps a polygon of the wide part. On tests/cases/tm2_ring.py's 4.0 um case it
gives no marker. This check applies the rule as the kit's rule table states it, with KLayout's
own operations: a space check of TopMetal2 outside IND, drawn datatype only as in the deck,
whose edge pairs are kept where either edge lies on the boundary of the part of TopMetal2 that
is wider than 5.0 um.

A GDS that cannot be read, or one without TopMetal2, fails. Each marker is printed at the
centre of its edge pair's box, in um.
"""
import argparse
import sys
import time

import klayout.db as db

TOP_METAL2 = (134, 0)
IND = (27, 0)
SPACE = 5.0
WIDE = 5.0
RUN = 50.0


def markers(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{path} has no cell {top_name}")
    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOP_METAL2)
    if metal.is_empty():
        raise RuntimeError(f"{path} has no TopMetal2 ({TOP_METAL2[0]}/{TOP_METAL2[1]})")
    metal = (metal - region(IND)).merged()
    half = round(WIDE / 2 / dbu)
    wide_edges = metal.sized(-half).sized(half).edges()
    pairs = metal.space_check(round(SPACE / dbu), False, db.Metrics.Euclidian, None,
                              round(RUN / dbu) + 1, None)
    found = []
    for pair in pairs.each():
        on_wide = [(db.Edges([edge]) & wide_edges).length() > 0 for edge in (pair.first, pair.second)]
        if any(on_wide):
            box = pair.bbox()
            found.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu,
                          pair.distance() * dbu))
    return found, pairs.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="granville")
    args = parser.parse_args()
    started = time.time()
    try:
        found, candidates = markers(args.gds, args.top)
    except RuntimeError as error:
        print(f"tm2 wide space: ERROR: {error}")
        print("TM2 WIDE SPACE FAIL")
        return 1
    print(f"TM2.bR: {len(found)} markers ({candidates} TopMetal2 spaces under {SPACE} um over"
          f" more than {RUN} um, wide line or not) in {time.time() - started:.0f} s")
    for x, y, distance in sorted(found):
        print(f"  at ({x:.2f}, {y:.2f}), {distance:.2f} um")
    print("TM2 WIDE SPACE FAIL" if found else "TM2 WIDE SPACE PASS")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
