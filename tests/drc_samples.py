"""Small layouts that the own layout checks must fail or pass: antenna-strict and tm2-wide-space.

  antenna_bad.gds   a 0.2 um2 gate whose poly reaches a 100 um2 Metal2 wire through Metal1, with no
                    diode and no driver: a Metal2 ratio of about 500 against 200
  antenna_good.gds  the same gate with a 10 um2 Metal2 wire: a ratio of about 55
  antenna_diode.gds the bad gate's net with a 1 um2 diffusion joined on Metal1: protected
  tm2_bad.gds       two TopMetal2 lines 10 um wide and 100 um long, 4.0 um apart (TM2.bR wants 5.0)
  tm2_good.gds      the same lines 6.0 um apart
"""

import argparse
import os

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, TOPMETAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (134, 0)


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell("kakamega_ifp")


def box(layout, cell, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def antenna(path, metal2_length, diode=False):
    layout, top = new_layout()
    box(layout, top, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(layout, top, GATPOLY, 0.9, -0.3, 1.1, 3.0)        # gate 0.2 x 1.0 over the active
    box(layout, top, GATPOLY, 0.7, 2.4, 1.3, 3.0)         # landing for the contact on field
    box(layout, top, CONT, 0.92, 2.62, 1.08, 2.78)
    box(layout, top, METAL1, 0.8, 2.5, 1.2, 4.0)
    box(layout, top, VIA1, 0.9, 3.6, 1.09, 3.79)
    box(layout, top, METAL2, 0.7, 3.4, 0.7 + metal2_length, 4.4)
    if diode:
        box(layout, top, ACTIV, 3.0, 2.0, 4.0, 3.0)
        box(layout, top, CONT, 3.42, 2.42, 3.58, 2.58)
        box(layout, top, METAL1, 0.8, 2.2, 3.8, 2.8)
    layout.write(path)


def tm2(path, space):
    layout, top = new_layout()
    box(layout, top, TOPMETAL2, 0.0, 0.0, 100.0, 10.0)
    box(layout, top, TOPMETAL2, 0.0, 10.0 + space, 100.0, 20.0 + space)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    antenna(os.path.join(args.out, "antenna_bad.gds"), 100.0)
    antenna(os.path.join(args.out, "antenna_good.gds"), 10.0)
    antenna(os.path.join(args.out, "antenna_diode.gds"), 100.0, diode=True)
    tm2(os.path.join(args.out, "tm2_bad.gds"), 4.0)
    tm2(os.path.join(args.out, "tm2_good.gds"), 6.0)
    print(f"drc_samples: five layouts written to {args.out}")


if __name__ == "__main__":
    main()
