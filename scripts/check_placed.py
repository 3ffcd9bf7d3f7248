# Placed-database guard: legal macros and connected supplies
#
# Run with: openroad -python -exit scripts/check_placed.py --odb DB [--break macro|supply]
# Fails when a macro lies outside the core, off the manufacturing grid, unplaced or on
# another macro, or when any supply pin of any instance is on no supply net.
# --break damages the database in memory first, to show that the guard can fail.
import argparse
import sys

import odb

SUPPLY = ("POWER", "GROUND")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--break", dest="damage", choices=("macro", "supply"))
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, args.odb)
        block = database.getChip().getBlock()
    except Exception as error:
        print(f"check_placed: FAIL cannot read {args.odb}: {error}")
        sys.exit(1)
    tech = database.getTech()
    grid = tech.getManufacturingGrid() or 1
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    print(f"check_placed: {args.odb}: {len(macros)} macros, manufacturing grid {grid} dbu")
    if not macros:
        print("check_placed: FAIL no macro found")
        sys.exit(1)

    # Damage a copy in memory to show the checks fail
    if args.damage == "macro":
        first, second = macros[0], macros[1]
        x, y = second.getLocation()
        first.setPlacementStatus("PLACED")
        first.setLocation(x + 1, y)
        print(f"check_placed: moved {first.getName()} onto {second.getName()}")
    elif args.damage == "supply":
        for iterm in macros[0].getITerms():
            if iterm.getSigType() in SUPPLY and iterm.getNet() is not None:
                iterm.disconnect()
                print(f"check_placed: disconnected {macros[0].getName()}/{iterm.getMTerm().getName()}")
                break

    failures = []

    # Macros: placed, inside the core, on the grid, apart
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if not inst.isPlaced():
            failures.append(f"{name} is not placed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            failures.append(f"{name} lies outside the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            failures.append(f"{name} at ({x}, {y}) is off the manufacturing grid")
        for other, other_box in boxes:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                failures.append(f"{name} overlaps {other}")
        boxes.append((name, box))

    # Supply pins of every instance on a supply net
    pins = 0
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in SUPPLY:
                continue
            pins += 1
            net = iterm.getNet()
            if net is None or net.getSigType() not in SUPPLY:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if pins == 0:
        failures.append("no supply pin found")
    if loose:
        failures.append(f"{len(loose)} supply pins on no supply net, first {loose[0]}")
    print(f"check_placed: {pins} supply pins checked")

    for failure in failures:
        print(f"check_placed: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_placed: PASS macros legal, every supply pin connected")


main()
