# Core utilization of a database

import argparse
import sys
from pathlib import Path

from openroad import Design, Tech

TARGET = 53.0
# Two points either way, as at placement: one point is about 0.033 mm2 of cells on this core, near 5% of
# the cell area, and the tree, hold repair and resizing move the cell area by a few percent from the
# floorplan's allowance. Beyond that the core height has to be derived again.
TOLERANCE = 2.0
LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--target", type=float, default=TARGET)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    args = parser.parse_args()
    if not Path(args.odb).is_file():
        print(f"utilization: FAIL, cannot read {args.odb}")
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"utilization: {args.odb}")

    # Add up cells and macros by LEF class
    cells = macros = 0
    counts = {"cells": 0, "macros": 0, "fill and taps": 0, "unplaced": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight()
        if kind == "BLOCK":
            macros += area
            counts["macros"] += 1
        elif kind in LEFT_OUT:
            counts["fill and taps"] += 1
            continue
        elif master.isCore():
            cells += area
            counts["cells"] += 1
        else:
            continue
        if not inst.isPlaced():
            counts["unplaced"] += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    print("utilization: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
    if core_area == 0 or counts["cells"] == 0 or counts["macros"] == 0:
        print("utilization: FAIL, the database has no core area, cells or macros")
        sys.exit(1)
    if counts["unplaced"]:
        print(f"utilization: FAIL, {counts['unplaced']} cells or macros are not placed")
        sys.exit(1)

    # Judge against the target
    square = dbu * dbu * 1e6
    figure = 100 * (cells + macros) / core_area
    print(f"utilization: cells {cells / square:.4f} mm2, macros {macros / square:.4f} mm2, "
          f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um = {core_area / square:.4f} mm2")
    verdict = "PASS" if abs(figure - args.target) <= args.tolerance else "FAIL"
    print(f"utilization: {verdict}, {figure:.2f}% against {args.target:.0f}% +- {args.tolerance:.0f} points")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
