"""Name the instances whose outlines hold given points of a layout (run under openroad -python).

    openroad -python -exit scripts/name_points.py --odb DB --points IN.json --out OUT.json

IN.json is a list of [x, y] in um (or null); OUT.json gets one string a point: the instances, with
their masters, whose outline holds it, or 'no instance'.
"""

import argparse
import json

import odb


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    insts = [(i.getBBox(), i.getName(), i.getMaster().getName()) for i in block.getInsts()]
    with open(args.points) as f:
        points = json.load(f)
    names = []
    for point in points:
        if point is None:
            names.append("no location")
            continue
        x, y = point[0] * dbu, point[1] * dbu
        hits = [f"{name} ({master})" for box, name, master in insts
                if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()]
        names.append(", ".join(hits) if hits else "no instance")
    with open(args.out, "w") as f:
        json.dump(names, f)
    print(f"name_points: {len(points)} points named from {args.odb}")


if __name__ == "__main__":
    main()
