import argparse
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
SEAL_BOUNDARY = (39, 4)
PR_BOUNDARY = (189, 0)
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)

# Front-end layers drawn in the top cell itself are kept clear like a cell: Activ, GatPoly,
# Cont, nSD, pSD, TRANS, SalBlock, NWell, nBuLay, ThickGateOx and PWell.
FRONT_END_LAYERS = (1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46)
FILLER_DATATYPE = 22
NO_FILL_DATATYPE = 23
SLIT_DATATYPE = 24

# Every shape of a cell lies inside its outline, so a fill shape this far from the outline
# meets every spacing rule to the cell's front-end layers (AFil.c, AFil.d, AFil.e, GFil.d,
# GFil.e and GFil.f need 1.1 um, AFil.i 1.5 um to PWell:block).
CELL_MARGIN = 1.5
SEAL_MARGIN = 3.0

# A reserved cell is a placeholder that a larger layout replaces later, so no fill of any
# kind comes within this distance of it.
RESERVED_MARGIN = 10.0

# Activ squares with a GatPoly strip across each, 0.2 um past the Activ on both ends (GFil.j).
# The coarse tile gives 54% Activ and 40% GatPoly, the fine one takes up the narrow gaps.
# Activ fill shapes keep 1.0 um apart (AFil.b), GatPoly ones at least 0.8 um (GFil.c).
FRONT_END_TILES = [
    {"pitch": (6.0, 6.0), "activ": (0.0, 0.0, 4.4, 4.4), "gatpoly": (-0.2, 0.7, 4.6, 3.7)},
    {"pitch": (3.2, 3.0), "activ": (0.0, 0.0, 2.0, 2.0), "gatpoly": (-0.2, 0.5, 2.2, 1.5)},
]
TILE_SPACE = 1.0

# Metal fill comes in two passes. The first lays a regular grid, long side along the layer's
# routing direction, where the layer is 1 um clear (4.9 um on the top metals). When the
# density still misses, the second fills the gaps that are left with pieces of at most 5 um
# (MFil.a2), 0.6 um from each other and 0.5 um from other metal (MFil.c asks 0.42 um).
METALS = [
    {"name": "Metal1", "layer": 8, "size": (2.0, 5.0), "space": 1.2, "keep": 1.0, "gaps": True},
    {"name": "Metal2", "layer": 10, "size": (5.0, 2.0), "space": 1.2, "keep": 1.0, "gaps": True},
    {"name": "Metal3", "layer": 30, "size": (2.0, 5.0), "space": 1.2, "keep": 1.0, "gaps": True},
    {"name": "Metal4", "layer": 50, "size": (5.0, 2.0), "space": 1.2, "keep": 1.0, "gaps": True},
    {"name": "Metal5", "layer": 67, "size": (2.0, 5.0), "space": 1.2, "keep": 1.0, "gaps": True},
    {"name": "TopMetal1", "layer": 126, "size": (10.0, 5.0), "space": 3.0, "keep": 4.9, "gaps": False},
    {"name": "TopMetal2", "layer": 134, "size": (5.0, 10.0), "space": 3.0, "keep": 4.9, "gaps": False},
]
GAP_PIECE = 5.0
GAP_SPACE = 0.6
GAP_KEEP = 0.5
MIN_WIDTH = 1.0

# density rules: global range, then the range in any 800 um window
LIMITS = {
    "Activ": ((0.35, 0.55), (0.25, 0.65)),
    "GatPoly": ((0.15, 1.0), None),
    "Metal1": ((0.35, 0.60), (0.25, 0.75)),
    "Metal2": ((0.35, 0.60), (0.25, 0.75)),
    "Metal3": ((0.35, 0.60), (0.25, 0.75)),
    "Metal4": ((0.35, 0.60), (0.25, 0.75)),
    "Metal5": ((0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": ((0.25, 0.70), None),
    "TopMetal2": ((0.25, 0.70), None),
}
WINDOW = 800.0
WINDOW_STEP = 400.0
DENSITY_TILE = 50.0


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value


STARTED = time.time()


def log(message):
    print(f"[fill] {time.time() - STARTED:4.0f} s  {message}", flush=True)


def fail(message):
    print(f"[fill] ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def micron(layout, value):
    return int(round(value / layout.dbu))


def own_shapes(layout, cell, layer_numbers, skip_datatypes=()):
    region = db.Region()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in layer_numbers and info.datatype not in skip_datatypes:
            region.insert(cell.shapes(layer_index))
    return region


def chip_box(layout, top):
    """The chip area as the density deck takes it."""
    for layer in (PR_BOUNDARY, SEAL_BOUNDARY):
        index = layout.find_layer(*layer)
        if index is not None and not top.bbox_per_layer(index).empty():
            return top.bbox_per_layer(index)
    return top.bbox()


def measure(layout, top, chip, threads, names):
    """Area in each density tile of the chip, for Activ, GatPoly and the metals."""
    layers = {
        "Activ": ([(1, 0), (1, 20), ACTIV_FILLER], None),
        "GatPoly": ([(5, 0), GATPOLY_FILLER], None),
    }
    for metal in METALS:
        number = metal["layer"]
        layers[metal["name"]] = ([(number, 0), (number, FILLER_DATATYPE)], (number, SLIT_DATATYPE))

    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = chip.to_dtype(layout.dbu)
    processor.tile_origin(chip.left * layout.dbu, chip.bottom * layout.dbu)
    processor.tile_size(DENSITY_TILE, DENSITY_TILE)
    receivers = {}
    for name, (parts, slit) in layers.items():
        if names is not None and name not in names:
            continue
        terms = []
        for number, datatype in parts:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            input_name = f"l{number}_{datatype}"
            processor.input(input_name, top.begin_shapes_rec(index))
            terms.append(input_name)
        if not terms:
            continue
        expression = "(" + " + ".join(terms) + ").merged"
        if slit is not None and layout.find_layer(*slit) is not None:
            input_name = f"l{slit[0]}_{slit[1]}"
            processor.input(input_name, top.begin_shapes_rec(layout.find_layer(*slit)))
            expression = f"({expression} - {input_name})"
        receivers[name] = TileAreas()
        output_name = "o_" + name
        processor.output(output_name, receivers[name])
        processor.queue(f"_output({output_name}, {expression}.area(_tile.bbox))")
    processor.execute("density")
    scale = layout.dbu ** 2
    return {name: {key: area * scale for key, area in receiver.areas.items()} for name, receiver in receivers.items()}


def windows(layout, chip):
    """Tile ranges of the 800 um windows, stepped by 400 um, with extra rows and columns flush
    with the top and right edges."""
    tile = micron(layout, DENSITY_TILE)
    count_x = -(-chip.width() // tile)
    count_y = -(-chip.height() // tile)
    size = int(WINDOW / DENSITY_TILE)
    step = int(WINDOW_STEP / DENSITY_TILE)

    def starts(count):
        if count <= size:
            return [0]
        found = list(range(0, count - size + 1, step))
        if found[-1] != count - size:
            found.append(count - size)
        return found

    return [(x, y, min(x + size, count_x), min(y + size, count_y))
            for x in starts(count_x) for y in starts(count_y)]


def report(layout, top, chip, threads, label, names=None):
    """Log each layer's density against its limits, and return the layers that miss one."""
    areas = measure(layout, top, chip, threads, names)
    chip_area = chip.area() * layout.dbu ** 2
    tile = micron(layout, DENSITY_TILE)
    failing = set()
    for name, tiles in areas.items():
        (low, high), window_limits = LIMITS[name]
        density = sum(tiles.values()) / chip_area
        text = f"{label} {name}: {100 * density:.2f}%"
        if not low <= density <= high:
            failing.add(name)
            text += f" (limits {100 * low:.0f}% to {100 * high:.0f}%)"
        if window_limits is not None:
            ratios = []
            for left, bottom, right, top_tile in windows(layout, chip):
                area = sum(tiles.get((x, y), 0.0) for x in range(left, right) for y in range(bottom, top_tile))
                box = db.Box(chip.left + left * tile, chip.bottom + bottom * tile,
                             min(chip.left + right * tile, chip.right), min(chip.bottom + top_tile * tile, chip.top))
                ratios.append((area / (box.area() * layout.dbu ** 2), box.to_dtype(layout.dbu)))
            lowest, highest = min(ratios), max(ratios)
            text += f", windows {100 * lowest[0]:.1f}% at {lowest[1]} to {100 * highest[0]:.1f}% at {highest[1]}"
            if lowest[0] < window_limits[0] or highest[0] > window_limits[1]:
                failing.add(name)
                text += f" (limits {100 * window_limits[0]:.0f}% to {100 * window_limits[1]:.0f}%)"
        log(text)
    return failing


def tile_grid(layout, area, pitch, box):
    """The boxes of a tile pattern that lie wholly inside the area. The grid is fixed to the
    origin, so that a rerun gives the same shapes."""
    pitch_x, pitch_y = micron(layout, pitch[0]), micron(layout, pitch[1])
    left, bottom, right, top = (micron(layout, value) for value in box)
    extent = area.bbox()
    first_x = (extent.left // pitch_x) * pitch_x
    first_y = (extent.bottom // pitch_y) * pitch_y
    columns = (extent.right - first_x) // pitch_x + 1
    rows = (extent.top - first_y) // pitch_y + 1

    # an array instance in a scratch layout is flattened far quicker than boxes are inserted
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    layer = scratch.layer(1, 0)
    unit = scratch.create_cell("unit")
    unit.shapes(layer).insert(db.Box(left, bottom, right, top))
    array = scratch.create_cell("array")
    array.insert(db.CellInstArray(unit.cell_index(), db.Trans(first_x, first_y),
                                  db.Vector(pitch_x, 0), db.Vector(0, pitch_y), columns, rows))
    grid = db.Region(array.begin_shapes_rec(layer))

    # A box that the area clips loses some of its area. This is much faster than Region.inside.
    whole = (right - left) * (top - bottom)
    return (grid & area).with_area(whole, whole + 1, False)


def gap_fill(layout, area):
    """Rectangles cut from the area by a grid of gaps, those at least the minimum width."""
    extent = area.bbox()
    pitch = micron(layout, GAP_PIECE + GAP_SPACE)
    piece = micron(layout, GAP_PIECE)
    gaps = db.Region()
    x = (extent.left // pitch) * pitch + piece
    while x < extent.right:
        gaps.insert(db.Box(x, extent.bottom, x + pitch - piece, extent.top))
        x += pitch
    y = (extent.bottom // pitch) * pitch + piece
    while y < extent.top:
        gaps.insert(db.Box(extent.left, y, extent.right, y + pitch - piece))
        y += pitch
    pieces = (area - gaps).rectangles()
    return pieces.with_bbox_min(micron(layout, MIN_WIDTH), piece + 1, False)


def metal_obstacles(layout, top, number, cells, row_cells):
    """The metal that fill must keep clear of: the wiring, the shapes of the row fill cells,
    and the extent of every other cell's metal on the layer."""
    indexes = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer == number and layout.get_info(index).datatype != SLIT_DATATYPE]
    obstacles = db.Region()
    for index in indexes:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(cells - row_cells))
        obstacles.insert(shapes)
    extents = {}
    for instance in top.each_inst():
        if instance.cell_index not in cells or instance.cell_index in row_cells:
            continue
        if instance.cell_index not in extents:
            extent = db.Box()
            for index in indexes:
                extent += instance.cell.bbox_per_layer(index)
            extents[instance.cell_index] = extent
        if extents[instance.cell_index].empty():
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            obstacles.insert(extents[instance.cell_index].transformed(trans))
    obstacles.merge()
    return obstacles


def main():
    parser = argparse.ArgumentParser(description="Add Activ, GatPoly and metal fill to a chip's top cell.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="granville")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--row-fill-cells", nargs="*", default=[], metavar="CELL")
    parser.add_argument("--reserved-cells", nargs="*", default=[], metavar="CELL")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.input)
    except RuntimeError as error:
        fail(f"cannot read {args.input}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.input} has no cell {args.top}")
    if top.parent_cells() > 0:
        fail(f"{args.top} is placed in another cell, and fill must go into the top cell")
    for filler in (ACTIV_FILLER, GATPOLY_FILLER):
        index = layout.find_layer(*filler)
        if index is not None and not top.shapes(index).is_empty():
            fail(f"{args.top} already holds fill on {filler[0]}/{filler[1]}")
    log(f"read {args.input}")

    # chip inside the seal ring
    seal_index = layout.find_layer(*EDGE_SEAL)
    if seal_index is None:
        fail(f"{args.top} has no seal ring (EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]})")
    seal = db.Region(top.begin_shapes_rec(seal_index))
    if seal.is_empty():
        fail(f"{args.top} has no seal ring (EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]})")
    inside = seal.merged().holes()
    inside.merge()
    if inside.is_empty():
        fail("the seal ring encloses no area")
    chip = chip_box(layout, top)
    failing = report(layout, top, chip, args.threads, "before")

    # cell outlines
    # The seal ring's cell spans the whole die, so it counts by its ring alone. The streamer
    # puts the database's vias into cells named VIA_* and its fill into a cell named
    # TOP_DEF_FILL. Both are wiring, not cells, and the fill is moved into the top cell.
    outlines = db.Region()
    cells = set()
    seal_cells = set()
    row_cells = set()
    for name in args.row_fill_cells:
        if layout.cell(name) is not None:
            row_cells.add(layout.cell(name).cell_index())
    database_fill = layout.cell(f"{args.top}_DEF_FILL")
    if database_fill is not None:
        database_fill.flatten(True)
        for instance in top.each_inst():
            if instance.cell_index == database_fill.cell_index():
                for trans in instance.cell_inst.each_cplx_trans():
                    for layer_index in layout.layer_indexes():
                        top.shapes(layer_index).insert(database_fill.shapes(layer_index), trans)
        layout.delete_cell(database_fill.cell_index())
    reserved = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_"):
            continue
        cells.add(cell.cell_index())
        if not cell.bbox_per_layer(seal_index).empty():
            seal_cells.add(cell.cell_index())
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            outlines.insert(cell.bbox().transformed(trans))
            if cell.name in args.reserved_cells:
                reserved.insert(cell.bbox().transformed(trans))
    outlines.merge()
    inside -= reserved.sized(micron(layout, RESERVED_MARGIN))
    log(f"{len(cells)} kinds of cells, {outlines.count()} merged outlines, {reserved.count()} reserved")

    # front-end fill
    keepout = outlines + own_shapes(layout, top, FRONT_END_LAYERS, (FILLER_DATATYPE,))
    keepout.merge()
    keepout.size(micron(layout, CELL_MARGIN))
    free = inside.sized(-micron(layout, SEAL_MARGIN)) - keepout
    activ_fill = db.Region()
    gatpoly_fill = db.Region()
    for tile in FRONT_END_TILES:
        activ = tile_grid(layout, free, tile["pitch"], tile["activ"])
        gatpoly = tile_grid(layout, free, tile["pitch"], tile["gatpoly"])
        log(f"tile {tile['pitch'][0]} x {tile['pitch'][1]} um: {activ.count()} Activ, {gatpoly.count()} GatPoly")
        activ_fill += activ
        gatpoly_fill += gatpoly
        free -= (activ + gatpoly).sized(micron(layout, TILE_SPACE))
    top.shapes(layout.layer(*ACTIV_FILLER)).insert(activ_fill)
    top.shapes(layout.layer(*GATPOLY_FILLER)).insert(gatpoly_fill)
    changed = ["Activ", "GatPoly"]

    # metal fill where the density still fails
    # Fill may go over the row fill cells, whose only metal is their rails, and over other
    # cells clear of their metal on the layer.
    for metal in METALS:
        name = metal["name"]
        if name not in failing:
            continue
        obstacles = metal_obstacles(layout, top, metal["layer"], cells - seal_cells, row_cells)
        fill_layer = top.shapes(layout.layer(metal["layer"], FILLER_DATATYPE))
        keep = micron(layout, metal["keep"])
        free = inside.sized(-max(keep, micron(layout, SEAL_MARGIN))) - obstacles.sized(keep)
        width, height = metal["size"]
        space = metal["space"]
        grid = tile_grid(layout, free, (width + space, height + space), (0.0, 0.0, width, height))
        fill_layer.insert(grid)
        log(f"{name} grid fill: {grid.count()} shapes")
        changed.append(name)
        if not metal["gaps"] or name not in report(layout, top, chip, args.threads, "grid", [name]):
            continue
        keep = micron(layout, GAP_KEEP)
        free = (inside.sized(-max(keep, micron(layout, SEAL_MARGIN))) - obstacles.sized(keep)
                - grid.sized(micron(layout, GAP_SPACE)))
        pieces = gap_fill(layout, free)
        fill_layer.insert(pieces)
        log(f"{name} gap fill: {pieces.count()} shapes")

    for name in sorted(report(layout, top, chip, args.threads, "after", changed)):
        log(f"WARNING: {name} density misses its limits after fill")
    if len(layout.top_cells()) != 1:
        fail(f"{args.input} has more top cells than {args.top}")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
