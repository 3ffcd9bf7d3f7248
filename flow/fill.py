# Activ, GatPoly and Metal1 to Metal5 fill

import multiprocessing
import sys
import time

import klayout.db as db

# Fill cell of 4.6 x 4.8 um with an Activ:filler square under a GatPoly:filler bar. The margins
# inside the cell keep AFil.b (0.42 um), GFil.c (0.8 um) and the GFil.j end cap (0.18 um) between
# any two cells that do not overlap, so cells from different origins can sit side by side.
PITCH_X = 4.6
PITCH_Y = 4.8
ACTIV_BOX = (0.6, 0.7, 4.0, 4.1)
POLY_BOX = (0.4, 1.2, 4.2, 3.6)
ORIGINS = [(0.0, 0.0), (0.5, 0.0), (0.0, 0.5), (0.5, 0.5)]

# Keep-out from drawn layers: name, layer, datatype, space in um
SPACINGS = [
    ("Activ", 1, 0, 1.1),          # AFil.c1 0.42, GFil.d 1.1
    ("GatPoly", 5, 0, 1.1),        # AFil.c, GFil.d
    ("Cont", 6, 0, 1.1),           # AFil.c, GFil.d
    ("pSD", 14, 0, 1.1),           # GFil.d
    ("nSD:block", 7, 21, 1.1),     # GFil.d
    ("SalBlock", 28, 0, 1.1),      # GFil.d
    ("NWell", 31, 0, 1.1),         # AFil.d 1.0, GFil.e 1.1
    ("nBuLay", 32, 0, 1.1),        # AFil.d 1.0, GFil.e 1.1
    ("TRANS", 26, 0, 1.1),         # AFil.e 1.0, GFil.f 1.1
    ("PWell:block", 46, 21, 1.5),  # AFil.i
    ("Activ:nofill", 1, 23, 0.0),
    ("GatPoly:nofill", 5, 23, 0.0),
    ("Passiv", 9, 0, 11.2),        # Pad.d1R
    ("dfpad", 41, 0, 11.2),        # Pad.d1R
]
SEAL_SPACE = 4.9                   # Seal.b
FILL_DATATYPE = 22

# Metal top-up squares and bars, larger first. The kit's script leaves the rows of fill cells
# without Metal1 and too little Metal2 to Metal5 over the logic, which keeps some 800 um windows of
# the core below MxFil.h (25%) and Metal2 below M2.j (35% over the chip). Each pass avoids the
# shapes of the passes before it by MxFil.b. The rules are the same on
# Metal1 to Metal5: width 1 to 5 um (MxFil.a1, a2), 0.42 um to fill (b) and to metal (c), 1 um to
# TRANS (d).
TOPUP_LAYERS = [("Metal1", 8, "x"), ("Metal2", 10, "y"), ("Metal3", 30, "x"), ("Metal4", 50, "y"),
                ("Metal5", 67, "x")]
# Each pass: length along the layer's routing direction, width across it, the pitches along and
# across, and the origins (along, across). The 1 x 3 um bars fit the slots between parallel wires.
TOPUP_PASSES = [
    (2.0, 2.0, 2.42, 2.42, [(0.0, 0.0), (1.21, 0.0), (0.6, 0.6), (1.8, 1.8)]),
    (3.0, 1.0, 3.42, 1.42, [(0.0, 0.0), (1.71, 0.71)]),
    (1.0, 1.0, 1.42, 1.42, [(0.0, 0.0), (0.71, 0.71)]),
]
FILL_SPACE = 0.42                  # MxFil.b, MxFil.c
TRANS_SPACE = 1.0                  # MxFil.d
THREADS = 8
TILE = 100.0                       # um, the side of a top-up tile


def fail(message):
    print(f"fill.py: error: {message}", flush=True)
    sys.exit(1)


def report(step):
    print(f"fill.py: {step} ({time.time() - start:.1f} s)", flush=True)


def um(value):
    return int(round(value / layout.dbu))


def mm2(region_or_area):
    area = region_or_area.area() if isinstance(region_or_area, db.Region) else region_or_area
    return area * layout.dbu ** 2 / 1e6


def flat_layer(layer, datatype, search=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if search is None:
        shapes = db.RecursiveShapeIterator(layout, top, index)
    else:
        shapes = db.RecursiveShapeIterator(layout, top, index, search, False)
    return db.Region(shapes)


grids = {}


def tile_grid(width, height, step_x, step_y, dbu):
    """Rectangles at one pitch from the origin, over a tile and one pitch more"""
    key = (width, height, step_x, step_y)
    if key not in grids:
        grid = db.Region()
        tile = int(round(TILE / dbu))
        for ix in range(tile // step_x + 2):
            for iy in range(tile // step_y + 2):
                grid.insert(db.Box(ix * step_x, iy * step_y, ix * step_x + width, iy * step_y + height))
        grids[key] = grid
    return grids[key]


def tile_squares(job):
    """The rectangles of one tile: each pass and origin on the die's grid, away from those before.
    The tile comes as plain data (its box, its free area as polygon strings, the layer's routing
    direction and the database unit), because the workers are forked before any KLayout object
    exists."""
    (left, bottom, right, top_edge), polygons, direction, dbu = job

    def to_dbu(value):
        return int(round(value / dbu))

    region = db.Region()
    for text in polygons:
        region.insert(db.Polygon.from_s(text))
    half_space = to_dbu(FILL_SPACE / 2)
    tile = db.Box(left + half_space, bottom + half_space, right - half_space, top_edge - half_space)
    available = region & db.Region(tile)
    placed = []
    for along, across, pitch_along, pitch_across, origins in TOPUP_PASSES:
        if direction == "x":
            width, height = to_dbu(along), to_dbu(across)
            step_x, step_y = to_dbu(pitch_along), to_dbu(pitch_across)
        else:
            width, height = to_dbu(across), to_dbu(along)
            step_x, step_y = to_dbu(pitch_across), to_dbu(pitch_along)
        for origin_along, origin_across in origins:
            if available.is_empty():
                return placed
            ox, oy = (to_dbu(origin_along), to_dbu(origin_across)) if direction == "x" else \
                (to_dbu(origin_across), to_dbu(origin_along))
            grid = tile_grid(width, height, step_x, step_y, dbu).moved(
                ox + (tile.left - ox) // step_x * step_x, oy + (tile.bottom - oy) // step_y * step_y)
            squares = grid.inside(available)
            if squares.is_empty():
                continue
            placed.extend((b.left, b.bottom, b.right, b.top) for b in (p.bbox() for p in squares.each()))
            available -= squares.sized(to_dbu(FILL_SPACE))
    return placed


# Fork the workers now, while the process has no thread of KLayout's tiling processor. A pool
# forked after a tiling run hung in run f15: its workers waited on a lock that a thread of the
# parent had held at the fork.
pool = multiprocessing.get_context("fork").Pool(THREADS)

start = time.time()
source = globals().get("input")
target = globals().get("output")
if not isinstance(source, str) or not isinstance(target, str):
    fail("give the layouts as -rd input=IN.gds -rd output=OUT.gds")

# Read the layout
layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    fail(f"cannot read {source}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell in {source}, found {len(tops)}")
top = tops[0]
report(f"read {source}, top cell {top.name}")

# Refuse a layout with Activ or GatPoly fill
for layer in (1, 5):
    index = layout.find_layer(layer, FILL_DATATYPE)
    if index is not None and not top.bbox(index).empty():
        fail(f"{source} holds fill on {layer}/{FILL_DATATYPE} already")

# Find the inside of the seal ring
seal = flat_layer(39, 0).merged()
if seal.is_empty():
    fail("no seal ring (EdgeSeal 39/0) in the layout, add it before the fill")
inside = seal.holes().merged()
if inside.is_empty():
    fail("the seal ring (EdgeSeal 39/0) encloses no area")
allowed = inside.sized(-um(SEAL_SPACE))

# Collect the cell outlines
# The seal ring cell is left out because its box is the whole die, and so are cells that hold
# nothing but fill shapes, such as the metal fill of the kit's script.
edge_seal = layout.find_layer(39, 0)
drawn_layers = [index for index in layout.layer_indexes()
                if layout.get_info(index).datatype != FILL_DATATYPE]
outlined = set()
for index in range(layout.cells()):
    cell = layout.cell(index)
    if cell.bbox(edge_seal).empty() and any(not cell.bbox(layer).empty() for layer in drawn_layers):
        outlined.add(index)
outlines = db.Region()
for instance in top.each_inst():
    if instance.cell_index in outlined:
        box = layout.cell(instance.cell_index).bbox()
        for trans in instance.cell_inst.each_cplx_trans():
            outlines.insert(box.transformed(trans))
outlines.merge()
candidates = allowed - outlines
report(f"{outlines.count()} merged cell outlines, {mm2(candidates):.3f} mm2 outside them")

# Subtract the spaces to drawn layers
# Only shapes near the open area are read, because the cells cover most of the die.
keepout = db.Region()
for name, layer, datatype, space in SPACINGS:
    shapes = flat_layer(layer, datatype, candidates.sized(um(space) + um(1.0)))
    if not shapes.is_empty():
        keepout += shapes.sized(um(space))
keepout.merge()
fill_area = candidates - keepout
report(f"{mm2(fill_area):.3f} mm2 open to fill")

# Build the fill cell
fill_cell = layout.create_cell("ActGatP_fill")
activ_box = db.Box(*[um(value) for value in ACTIV_BOX])
poly_box = db.Box(*[um(value) for value in POLY_BOX])
fill_cell.shapes(layout.layer(1, FILL_DATATYPE)).insert(activ_box)
fill_cell.shapes(layout.layer(5, FILL_DATATYPE)).insert(poly_box)
footprint = db.Box(0, 0, um(PITCH_X), um(PITCH_Y))

# Place the cells from the die origin, then from origins shifted by half a pitch in what is left
remaining = fill_area
for shift_x, shift_y in ORIGINS:
    leftover = db.Region()
    origin = db.Point(um(shift_x * PITCH_X), um(shift_y * PITCH_Y))
    top.fill_region(remaining, fill_cell.cell_index(), footprint, origin, leftover, db.Vector(0, 0), None)
    remaining = leftover
    placed = sum(parent.child_inst().size() for parent in fill_cell.each_parent_inst())
    report(f"{placed} fill cells after origin ({origin.x * layout.dbu:.2f}, {origin.y * layout.dbu:.2f}) um")
if placed == 0:
    fail("no fill cell fits inside the seal ring")
print(f"fill.py: Activ:filler {mm2(placed * activ_box.area()):.3f} mm2, "
      f"GatPoly:filler {mm2(placed * poly_box.area()):.3f} mm2", flush=True)



def top_up(name, layer, direction):
    """Fill the free area of one metal layer with squares and bars, in a fill cell of its own"""
    blocks = [
        ("metal", layer, 0, FILL_SPACE),
        ("filler", layer, FILL_DATATYPE, FILL_SPACE),
        ("trans", 26, 0, TRANS_SPACE),
        ("nofill", layer, 23, 0.0),
        ("slit", layer, 24, 0.0),
        ("nometal", 160, 0, 0.0),
    ]
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = THREADS
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(2, 2)
    tiles.input("inside", inside)
    terms = []
    for block, block_layer, datatype, space in blocks:
        index = layout.find_layer(block_layer, datatype)
        if index is not None:
            tiles.input(block, layout, top.cell_index(), index)
            terms.append(f"{block}.sized({um(space)})" if space else block)
    if not terms:
        fail(f"no {name} shapes in the layout")
    receiver = TileCollector()
    tiles.output("free", receiver)
    tiles.queue("_output(free, inside - (" + " + ".join(terms) + "))")
    tiles.execute(f"{name} top-up")
    report(f"{mm2(sum(region.area() for _, region in receiver.tiles)):.3f} mm2 free on {name} "
           f"in {len(receiver.tiles)} tiles")

    # Place the shapes tile by tile in the worker processes, which get the free area as text. A
    # shape lies wholly inside its tile shrunk by half the fill space, so shapes of two tiles
    # keep the fill space too.
    jobs = [((tile.left, tile.bottom, tile.right, tile.top), [str(polygon) for polygon in region.each()],
             direction, layout.dbu) for tile, region in receiver.tiles]
    results = pool.map(tile_squares, jobs, chunksize=8)
    fill_cell = layout.create_cell(f"{name}_topup")
    shapes = fill_cell.shapes(layout.layer(layer, FILL_DATATYPE))
    area = 0
    for result in results:
        for x1, y1, x2, y2 in result:
            shapes.insert(db.Box(x1, y1, x2, y2))
            area += (x2 - x1) * (y2 - y1)
    top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
    count = sum(len(result) for result in results)
    report(f"{count} {name} fill shapes")
    print(f"fill.py: {name}:filler added {mm2(area):.3f} mm2", flush=True)


class TileCollector(db.TileOutputReceiver):
    """Keep the free area of each tile, clipped to the tile"""

    def __init__(self):
        self.tiles = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        if not isinstance(obj, db.Region):
            fail(f"tile ({ix}, {iy}) returned a {type(obj).__name__}, not a region")
        region = obj & db.Region(tile)
        if not region.is_empty():
            self.tiles.append((tile, region))


for name, layer, direction in TOPUP_LAYERS:
    top_up(name, layer, direction)
pool.close()
pool.join()

# Write the layout
options = db.SaveLayoutOptions()
options.write_context_info = False
try:
    layout.write(target, options)
except RuntimeError as error:
    fail(f"cannot write {target}: {error}")
report(f"wrote {target}")
