# Activ, GatPoly and Metal1 fill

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

# Metal1 top-up squares: size, pitch and origins in um, larger squares first. The kit's script
# leaves the rows of fill cells without Metal1, which keeps some 800 um windows of the core below
# MFil.h (25%). Each pass avoids the squares of the passes before it by MFil.b.
TOPUP_LAYER = 8
TOPUP_PASSES = [
    (2.0, 2.42, [(0.0, 0.0), (0.0, 1.21), (0.6, 0.6), (1.8, 1.8)]),
    (1.0, 1.42, [(0.0, 0.0), (0.71, 0.71)]),
]
TOPUP_BLOCKS = [
    ("metal", TOPUP_LAYER, 0, 0.42),              # MFil.c
    ("filler", TOPUP_LAYER, FILL_DATATYPE, 0.42),  # MFil.b
    ("trans", 26, 0, 1.0),                        # MFil.d
    ("nofill", TOPUP_LAYER, 23, 0.0),
    ("slit", TOPUP_LAYER, 24, 0.0),
    ("nometal", 160, 0, 0.0),
]
THREADS = 4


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

# Find the free Metal1 area in tiles
tiles = db.TilingProcessor()
tiles.dbu = layout.dbu
tiles.threads = THREADS
tiles.tile_size(200, 200)
tiles.tile_border(2, 2)
tiles.input("inside", inside)
terms = []
for name, layer, datatype, space in TOPUP_BLOCKS:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        tiles.input(name, layout, top.cell_index(), index)
        terms.append(f"{name}.sized({um(space)})" if space else name)
free = db.Region()
tiles.output("free", free)
tiles.queue("_output(free, inside - (" + " + ".join(terms) + "))")
tiles.execute("Metal1 top-up")
free.merge()
report(f"{mm2(free):.3f} mm2 free on Metal1")

# Place the Metal1 squares, one fill cell for each pass
squares = db.Region()
available = free
topup_layer = layout.layer(TOPUP_LAYER, FILL_DATATYPE)
for size, pitch, origins in TOPUP_PASSES:
    square = db.Box(0, 0, um(size), um(size))
    square_cell = layout.create_cell(f"Metal1_topup_{size:.0f}um")
    square_cell.shapes(topup_layer).insert(square)
    for shift_x, shift_y in origins:
        pass_cell = layout.create_cell(f"Metal1_topup_{size:.0f}um_pass")
        pass_cell.fill_region(available, square_cell.cell_index(), square, db.Vector(um(pitch), 0),
                              db.Vector(0, um(pitch)), db.Point(um(shift_x), um(shift_y)), None,
                              db.Vector(0, 0), None)
        placed_squares = db.Region()
        placed_squares.insert(pass_cell.begin_shapes_rec(topup_layer))
        if placed_squares.is_empty():
            layout.delete_cell(pass_cell.cell_index())
            continue
        top.insert(db.CellInstArray(pass_cell.cell_index(), db.Trans()))
        squares += placed_squares
        available -= placed_squares.sized(um(0.42))
    report(f"{squares.count()} Metal1 squares after the {size:.0f} um passes")
print(f"fill.py: Metal1:filler added {mm2(squares):.3f} mm2", flush=True)

# Write the layout
options = db.SaveLayoutOptions()
options.write_context_info = False
try:
    layout.write(target, options)
except RuntimeError as error:
    fail(f"cannot write {target}: {error}")
report(f"wrote {target}")
