"""Kakamega-IFP floorplan generator."""

import argparse
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinout  # noqa: E402

# Pad ring of the kit, in um
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
CORNER = 180.0
BOND_OFFSET = 140.0  # 70 um bond pad and 70 um to the seal ring, as the platform builds its I/O rows
PAD_GAP = 2.0        # an I/O filler between every pair of pads on the longest side

# Core
TARGET_UTILIZATION = 0.53
MIN_UTILIZATION = 0.51
# Releases 1.1 and 1.2 were sized for 53% at 2083.68 um; release 2.0 keeps their outline, pinout and
# macro placement, so its core width is that figure however much smaller its cells are
KEPT_CORE_WIDTH = 2083.68
DIE_AREA_GOAL = 8.12e6  # um2, the specification's outline
SIDE_COLUMN = 35.0      # input capture column (west) and output register column (east)
MIDDLE_CHANNEL = 60.0   # least gap between the west and east macro columns, in every band
BACK_GAP = 4.0          # between u_ifgN and u_fftbankN, which stand back to back
CORE_TO_PADS = 60.0     # core edge to the pads' inner edge, east and west: ring and pad wiring
RESAMPLER_SHARE = 0.5   # share of the logic height below the middle macro band
HALO = 10.0

# Cell area of the routed chip over that of the synthesized netlist with scan flops: placement
# repair, the clock tree, hold cells and the repairs on the global routes (run f14: 0.989 mm2 at
# synthesis, 1.245 mm2 routed)
FINAL_GROWTH = 1.26

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

# Macro bands: wrapper instance, master, band, side, pin edge wanted
MACROS = [
    ("u_ring", "RM_IHPSG13_1P_512x64_c2_bm_bist", "south", "west", "up"),
    ("u_coef", "RM_IHPSG13_1P_512x64_c2_bm_bist", "south", "east", "up"),
    ("u_ifg0", "RM_IHPSG13_1P_512x64_c2_bm_bist", "middle", "west", "down"),
    ("u_ifg1", "RM_IHPSG13_1P_512x64_c2_bm_bist", "middle", "east", "down"),
    ("u_fftbank0", "RM_IHPSG13_1P_256x48_c2_bm_bist", "middle_back", "west", "up"),
    ("u_fftbank1", "RM_IHPSG13_1P_256x48_c2_bm_bist", "middle_back", "east", "up"),
    ("u_calhot", "RM_IHPSG13_1P_512x64_c2_bm_bist", "north", "west", "down"),
    ("u_calcold", "RM_IHPSG13_1P_512x64_c2_bm_bist", "north", "east", "down"),
]


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def on_grid(value):
    return round(round(value / GRID) * GRID, 3)


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "BLOCK":
            continue
        match = re.fullmatch(r"(?:.*[./])?(u_\w+)[./]u_macro", inst.getName())
        if match:
            found.setdefault(match.group(1), []).append(inst)
    macros = {}
    for wrapper, master_name, *_ in MACROS:
        insts = found.get(wrapper, [])
        if len(insts) != 1:
            sys.exit(f"error: expected one {wrapper}/u_macro, found {len(insts)}")
        if insts[0].getMaster().getName() != master_name:
            sys.exit(f"error: {insts[0].getName()} is a {insts[0].getMaster().getName()}, not a {master_name}")
        macros[wrapper] = insts[0]
    return macros


def pin_edge(master):
    """Edge of the master (R0) that holds most of its signal pins."""
    width, height = master.getWidth(), master.getHeight()
    votes = {"down": 0, "up": 0, "left": 0, "right": 0}
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            box = mpin.getBBox()
            distances = {"down": box.yMin(), "up": height - box.yMax(),
                         "left": box.xMin(), "right": width - box.xMax()}
            votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get)


def orientation(master, wanted):
    edge = pin_edge(master)
    if edge == wanted:
        return "R0"
    if {edge, wanted} == {"up", "down"}:
        return "MX"
    sys.exit(f"error: {master.getName()} has its pins on the {edge} edge, cannot face {wanted} by mirroring")


def standard_cell_area(db, block, dbu):
    """Cell area that placement will see: buffers removed, flops as scan flops."""
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or re.match(r"sg13g2_buf_\d+$", master.getName()):
            continue
        scan = re.sub(r"^sg13g2_df", "sg13g2_sdf", master.getName())
        if scan != master.getName() and db.findMaster(scan):
            master = db.findMaster(scan)
        area += master.getWidth() * master.getHeight() / dbu ** 2
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    db = tech.getDB()
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Find the macros and their sizes
    macros = find_macros(block)
    size = {name: (inst.getMaster().getWidth() / dbu, inst.getMaster().getHeight() / dbu)
            for name, inst in macros.items()}
    wide_width, wide_height = size["u_ring"]
    bank_width, bank_height = size["u_fftbank0"]
    macro_area = sum(width * height for width, height in size.values())
    print(f"generate: {len(macros)} macros, {macro_area / 1e6:.3f} mm2")

    # Size the die height from the west side, which has the most pads
    side_count = {side: len(pads) for side, pads in pinout.SIDES.items()}
    assert sum(side_count.values()) == pinout.PAD_COUNT
    longest = max(side_count["west"], side_count["east"])
    ring_inner = 2 * (BOND_OFFSET + CORNER)
    pad_height = ring_inner + longest * PAD_WIDTH + (longest - 1) * PAD_GAP
    # 2 x (140 + 180) + 27 x 80 + 26 x 2 = 2852 um

    # Fill the height that the west pads give, so the die is no taller than its pad ring
    core_height = snap_down(pad_height - ring_inner - 2 * CORE_TO_PADS, ROW_HEIGHT)
    macro_stack = 2 * wide_height + wide_height + BACK_GAP + bank_height
    if core_height < macro_stack + 4 * HALO + 2 * 20 * ROW_HEIGHT:
        core_height = snap_up(macro_stack + 4 * HALO + 2 * 20 * ROW_HEIGHT, ROW_HEIGHT)
        print("generate: core height set by the macro bands, not by the pad ring")

    # Size the core width for the target utilization of the routed chip, or keep a released outline
    cell_area = standard_cell_area(db, block, dbu) * FINAL_GROWTH
    if KEPT_CORE_WIDTH:
        core_width = KEPT_CORE_WIDTH
        expected = (macro_area + cell_area) / (core_width * core_height)
        print(f"generate: core width kept at {core_width:.2f} um, {expected:.1%} utilization expected")
        if expected < MIN_UTILIZATION:
            print(f"generate: warning, utilization below {MIN_UTILIZATION:.0%}, which the kept outline cannot follow")
    else:
        core_width = snap_up((macro_area + cell_area) / (TARGET_UTILIZATION * core_height), SITE_WIDTH)
    core_width = max(core_width, snap_up(2 * SIDE_COLUMN + 2 * wide_width + MIDDLE_CHANNEL, SITE_WIDTH))

    # Keep the die inside the outline goal; the utilization then lands above the target
    die_height = max(pad_height, math.ceil(ring_inner + 2 * CORE_TO_PADS + core_height))
    widest = snap_down(math.floor(DIE_AREA_GOAL / die_height) - ring_inner - 2 * CORE_TO_PADS, SITE_WIDTH)
    if core_width > widest:
        print(f"generate: core width held to {widest:.2f} um by the die area goal, "
              f"{(macro_area + cell_area) / (widest * core_height):.1%} utilization expected")
        core_width = widest
    column = SIDE_COLUMN
    channel = core_width - 2 * wide_width - 2 * column
    print(f"generate: cells {cell_area / 1e6:.3f} mm2 routed, core {core_width:.2f} x {core_height:.2f} um, "
          f"middle channel {channel:.2f} um")

    # Grow the die past the pad ring's own height when the core needs more
    die_height = max(pad_height, math.ceil(ring_inner + 2 * CORE_TO_PADS + core_height))
    if die_height > pad_height:
        print(f"generate: die height set by the core ({die_height} um), not by the west pads ({pad_height:.0f} um)")

    # Place the core in the die
    die_width = math.ceil(ring_inner + 2 * CORE_TO_PADS + core_width)
    core_x = snap_down((die_width - core_width) / 2, SITE_WIDTH)
    core_y = snap_down((die_height - core_height) / 2, ROW_HEIGHT)
    margin = core_y - (BOND_OFFSET + CORNER)
    if margin < CORE_TO_PADS - ROW_HEIGHT:
        sys.exit(f"error: core of {core_height:.1f} um leaves {margin:.1f} um to the pads, below {CORE_TO_PADS}")
    if side_count["south"] * PAD_WIDTH > die_width - ring_inner:
        sys.exit("error: south pads do not fit")
    print(f"generate: die {die_width:.2f} x {die_height:.2f} um")

    # Lay out the bands from the south edge
    logic_height = core_height - macro_stack
    middle_y = snap_up(wide_height + RESAMPLER_SHARE * logic_height, ROW_HEIGHT)
    west_x = column
    east_x = column + wide_width + channel
    band_y = {
        "south": 0.0,
        "middle": middle_y,
        "middle_back": middle_y + wide_height + BACK_GAP,
        "north": core_height - wide_height,
    }

    os.makedirs(args.out, exist_ok=True)
    header = "# Generated by flow/floorplan/generate.py, do not edit\n"

    # Write the sizes
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write(header)
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {core_x:.2f} {core_y:.2f} "
                  f"{core_x + core_width:.2f} {core_y + core_height:.2f}\n")

    # Write the pad ring
    with open(os.path.join(args.out, "pads.tcl"), "w") as out:
        out.write(header)
        out.write(PAD_RING_HEAD.format(offset=BOND_OFFSET, depth=PAD_DEPTH))
        for side in ("north", "east", "south", "west"):
            names = " \\\n  ".join(pinout.instance(pad) for pad in pinout.SIDES[side])
            out.write(f"\n# {side.capitalize()} side\nplace_pads -row IO_{side.upper()} \\\n  {names}\n")
        out.write(PAD_RING_TAIL.format(bond=70.0))

    # Write the macro placement
    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        out.write(header)
        out.write("set block [ord::get_db_block]\n")
        for wrapper, _, band, side, wanted in MACROS:
            inst = macros[wrapper]
            orient = orientation(inst.getMaster(), wanted)
            width, _ = size[wrapper]
            if band == "middle_back":
                # back the FFT banks against the interferogram SRAMs, flush with the middle channel
                x = west_x + wide_width - width if side == "west" else east_x
            else:
                x = west_x if side == "west" else east_x
            x = on_grid(core_x + x)
            y = on_grid(core_y + band_y[band])
            out.write(f"\n# {wrapper}: {band.replace('_', ' ')} band, {side}, pins {wanted}\n")
            out.write(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {orient} -exact\n")
            out.write(f"set inst [$block findInst {{{inst.getName()}}}]\n")
            out.write("$inst setPlacementStatus FIRM\n")
            halo = int(round(HALO * dbu))
            out.write(f"odb::dbBox_create $inst {halo} {halo} {halo} {halo}\n")
            print(f"generate: {wrapper} at ({x:.2f}, {y:.2f}) {orient}")


PAD_RING_HEAD = """
# Connect pad supplies
add_global_connection -net {{VDD}} -pin_pattern {{^vdd$}} -power
add_global_connection -net {{VSS}} -pin_pattern {{^vss$}} -ground
add_global_connection -net {{IOVDD}} -pin_pattern {{^iovdd$}} -power
add_global_connection -net {{IOVSS}} -pin_pattern {{^iovss$}} -ground

# Build the I/O rows
make_fake_io_site -name IOLibSite -width 1 -height {depth}
make_fake_io_site -name IOLibCSite -width {depth} -height {depth}
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset {offset}
"""

PAD_RING_TAIL = """
# Place corners and fill the gaps
place_corners sg13g2_Corner
foreach side {{IO_NORTH IO_EAST IO_SOUTH IO_WEST}} {{
  place_io_fill -row $side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}}
connect_by_abutment

# Place the bond pads
place_bondpad -bond bondpad_70x70 u_pad_* -offset {{5.0 -{bond}}}

remove_io_rows
"""


if __name__ == "__main__":
    main()
