# Static IR drop at clock buffers and fringe timestamp flops

import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TYPICAL = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SCALE = 1.25
LIMIT = 1.5
RAIL_LIMIT = 2.0
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w*|slgcp|lgcp|mux2)_\d+$")
TIMESTAMP = re.compile(r"^u_core[./]u_fringe_timer[./]"
                       r"(u_fringe_sync[./]|fringe_seen|crossing_stamped|now|stamp_time|queue_data)")


def fail(message):
    print(f"{Path(sys.argv[0]).stem}: FAIL, {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def clock_cells(block):
    """Every cell that passes clk on from its pad to the registers and SRAMs."""
    pad = block.findInst("u_pad_clk")
    if pad is None or pad.findITerm("p2c").getNet() is None:
        fail("no clk pad net")
    cells = {}
    stack = [pad.findITerm("p2c").getNet()]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not CLOCK_CELL.match(inst.getMaster().getName()):
                continue
            cells[clean(inst.getName())] = inst
            for output in inst.getITerms():
                if output.isOutputSignal():
                    stack.append(output.getNet())
    return cells


def timestamp_flops(block):
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.findMTerm("CLK") is not None and master.findMTerm("Q") is not None \
                and TIMESTAMP.match(clean(inst.getName())):
            flops[clean(inst.getName())] = inst
    return flops


def read_voltages(path):
    """Worst voltage of each instance, and every row's place, voltage and instance for the map."""
    worst = {}
    points = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(wanted)}")
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} does not parse: {row}")
            if not math.isfinite(volts):
                fail(f"{path} line {number} has no voltage: {row['Voltage']}")
            name = clean(row["Instance"] or "")
            points.append((x, y, volts, name))
            if name:
                worst.setdefault(name, []).append(volts)
    if not points:
        fail(f"{path} holds no voltages")
    return worst, points


def read_supply():
    """Nominal supply of the typical library, the power run's corner."""
    if not TYPICAL.exists():
        fail(f"cannot read {TYPICAL}")
    match = re.search(r'\bnom_voltage\s*:\s*"?([\d.]+)', TYPICAL.read_text(errors="replace")[:20000])
    if not match:
        fail(f"no nom_voltage in {TYPICAL}")
    return float(match.group(1))


def rail_file(name):
    return re.sub(r"[^\w.!-]", "_", name) + ".voltage.csv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--ir", required=True, help="folder of the sign-off IR run's NET.voltage.csv files")
    parser.add_argument("--limit", type=float, default=LIMIT, help=f"percent of the supply at {SCALE} times the power")
    args = parser.parse_args()

    # Read the supply of the power run's corner
    supply = read_supply()

    # Find the judged cells in the database
    if not Path(args.odb).is_file():
        fail(f"cannot read {args.odb}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    clocks = clock_cells(block)
    stamps = timestamp_flops(block)
    print(f"ir_clock: {args.odb}: {len(clocks)} clock cells, {len(stamps)} fringe timestamp flops")
    if not clocks or not stamps:
        fail("no clock cells or no timestamp flops found")
    kinds = {}
    for inst in clocks.values():
        kind = re.sub(r"_\d+$", "", inst.getMaster().getName())
        kinds[kind] = kinds.get(kind, 0) + 1
    print("ir_clock: clock cells " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Read the voltage of each rail that feeds the judged cells
    nets = {}
    for inst in list(clocks.values()) + list(stamps.values()):
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                if iterm.getNet() is None:
                    fail(f"{inst.getName()} has its {iterm.getMTerm().getName()} pin on no net")
                nets[iterm.getNet().getName()] = iterm.getSigType()
    files = sorted(Path(args.ir).glob("*.voltage.csv"))
    found = {path.name: path for path in files}
    missing = [name for name in nets if rail_file(name) not in found]
    if not files or missing or set(nets.values()) != {"POWER", "GROUND"}:
        fail(f"no voltage file in {args.ir} for {missing or list(nets)}")
    judged = {**{name: "clock" for name in clocks}, **{name: "timestamp" for name in stamps}}
    limit = args.limit / SCALE
    print(f"ir_clock: supply {supply:.2f} V, limit {args.limit}% at {SCALE} times the power, "
          f"{limit:.2f}% ({supply * limit * 10:.1f} mV) at the workload's power")
    misses = 0
    figures = {}
    for name, kind in nets.items():
        path = found[rail_file(name)]
        voltages, points = read_voltages(path)

        def drop_of(volts, kind=kind):
            return 100 * ((supply - volts) if kind == "POWER" else volts) / supply

        # Judge every clock cell and timestamp flop on this rail
        absent = [cell for cell in judged if cell not in voltages]
        if absent:
            fail(f"{path.name} has no voltage for {len(absent)} judged cells, such as {absent[:3]}")
        drops = {cell: max(drop_of(volts) for volts in voltages[cell]) for cell in judged}
        for group in ("clock", "timestamp"):
            cell = max((cell for cell in judged if judged[cell] == group), key=drops.get)
            figures[(name, group)] = drops[cell]
            over = [other for other in judged if judged[other] == group and drops[other] > limit]
            misses += len(over)
            print(f"ir_clock: {name} {group} worst {drops[cell]:.3f}% ({drops[cell] * SCALE:.3f}% at {SCALE} times) "
                  f"at {cell}, {len(over)} over the limit: {'MISS' if over else 'ok'}")

        # Give the rail's worst for the record, which sign-off judges
        rail = max(drop_of(volts) for _, _, volts, _ in points)
        print(f"ir_clock: {name} rail worst {rail:.3f}% ({rail * SCALE:.3f}% at {SCALE} times, "
              f"specification {RAIL_LIMIT}%), not judged here")

    worst = max(figures.values())
    verdict = "FAIL" if misses else "PASS"
    print(f"ir_clock: {verdict}, worst drop at a clock cell or timestamp flop {worst:.3f}% "
          f"({worst * SCALE:.3f}% at {SCALE} times, limit {args.limit}%), {misses} cells over")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
