"""Kakamega-IFP floorplan and scan check."""

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan"))
import pinout  # noqa: E402

# The target holds for the routed chip, and the generator sizes the core for it. On the placed
# database the cells are projected to the routed chip by the growth from placement to routing of
# run f14: 1.108 mm2 of cells at placement (54.7% of 3.9309 mm2, less 1.0423 mm2 of macros) and
# 1.245 mm2 routed, the clock tree, hold cells and repairs on the global routes. One point of
# utilization is about 0.043 mm2 of cells on the 4.35 mm2 core, about 3.5% of the routed cell
# area. Two points leave room for the spread of repairs around that growth; the own utilization
# check then holds the routed chip itself to the same target.
TARGET_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
PLACE_TO_ROUTE_GROWTH = 1.245 / 1.108
HALO_MIN = 10.0
CHANNEL_MIN = 60.0

# Band, side and pin edge of each SRAM, from the floorplan plan
PLAN = {
    "u_ring": ("south", "west", "up"),
    "u_coef": ("south", "east", "up"),
    "u_ifg0": ("middle", "west", "down"),
    "u_ifg1": ("middle", "east", "down"),
    "u_fftbank0": ("middle", "west", "up"),
    "u_fftbank1": ("middle", "east", "up"),
    "u_calhot": ("north", "west", "down"),
    "u_calcold": ("north", "east", "down"),
}

PAD_MASTER = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss",
              "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
OUTPUT_PADS = ("out_", "scan_out", "bist_")
SYNC_FIRST_STAGE = re.compile(r"[./]stage1(\$|\\?\[|$)")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
OUTPUT_REGISTER = re.compile(r"u_link_tx[./](out_data|out_valid|out_last|out_clk)(_q)?(\\?\[|\$)")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")

failures = []


def report(name, ok, detail):
    print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def um(value, dbu):
    return value / dbu


def check_utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getType() == "BLOCK":
            macros += area
        elif master.isCore() and not FILL.match(master.getName()):
            cells += area
    placed = (cells + macros) / core_area
    utilization = (cells * PLACE_TO_ROUTE_GROWTH + macros) / core_area
    ok = abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
    report("utilization", ok,
           f"{100 * utilization:.1f}% projected to the routed chip, {100 * placed:.1f}% placed "
           f"(cells {cells / dbu ** 2 / 1e6:.3f} mm2 times {PLACE_TO_ROUTE_GROWTH:.3f}, macros "
           f"{macros / dbu ** 2 / 1e6:.3f} mm2, core {core_area / dbu ** 2 / 1e6:.3f} mm2), "
           f"target {100 * TARGET_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")


def macro_instances(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        match = re.fullmatch(r"(?:.*[./])?(u_\w+)[./]u_macro", inst.getName())
        if match:
            macros[match.group(1)] = inst
    return macros


def placed_pin_edge(inst):
    """Edge of the placed macro that holds most of its signal pins."""
    box = inst.getBBox()
    votes = {"down": 0, "up": 0, "left": 0, "right": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        distances = {"down": pin.yMin() - box.yMin(), "up": box.yMax() - pin.yMax(),
                     "left": pin.xMin() - box.xMin(), "right": box.xMax() - pin.xMax()}
        votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get)


def check_macros(block, dbu):
    macros = macro_instances(block)
    missing = sorted(set(PLAN) - set(macros))
    report("macros found", not missing,
           f"{len(macros)} of {len(PLAN)}" + (f", missing {missing}" if missing else ""))
    if missing:
        return
    core = block.getCoreArea()
    center = (core.xMin() + core.xMax()) / 2
    grid = block.getTech().getManufacturingGrid()

    for name, (band, side, wanted) in PLAN.items():
        inst = macros[name]
        box = inst.getBBox()
        edge = placed_pin_edge(inst)
        on_side = (box.xMax() <= center) if side == "west" else (box.xMin() >= center)
        if band == "south":
            in_band = box.yMin() == core.yMin()
        elif band == "north":
            in_band = box.yMax() == core.yMax()
        else:
            in_band = box.yMin() > core.yMin() and box.yMax() < core.yMax()
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        report(f"macro {name}", edge == wanted and on_side and in_band and on_grid and inst.isFixed(),
               f"{inst.getOrient()} pins {edge} (plan {wanted}), {side} {'yes' if on_side else 'no'}, "
               f"{band} band {'yes' if in_band else 'no'}, grid {'yes' if on_grid else 'no'}, "
               f"{'fixed' if inst.isFixed() else 'not fixed'}")

    # Middle channel of every band
    for west, east in (("u_ring", "u_coef"), ("u_ifg0", "u_ifg1"), ("u_fftbank0", "u_fftbank1"),
                       ("u_calhot", "u_calcold")):
        gap = um(macros[east].getBBox().xMin() - macros[west].getBBox().xMax(), dbu)
        report(f"channel {west}-{east}", gap >= CHANNEL_MIN - 1e-6, f"{gap:.2f} um, least {CHANNEL_MIN:.0f}")

    # FFT banks back onto the interferogram SRAMs
    for ifg, bank in (("u_ifg0", "u_fftbank0"), ("u_ifg1", "u_fftbank1")):
        gap = um(macros[bank].getBBox().yMin() - macros[ifg].getBBox().yMax(), dbu)
        report(f"back to back {ifg}-{bank}", 0 <= gap <= 2 * HALO_MIN, f"{gap:.2f} um apart")

    # Halos, blockages and rows
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isCore()]
    margin = int(HALO_MIN * dbu)
    for name, inst in macros.items():
        box = inst.getBBox()
        halo = inst.getHalo()
        halo_ok = halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= margin
        keep_out = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        covered = any(b.xMin() <= keep_out[0] and b.yMin() <= keep_out[1] and b.xMax() >= keep_out[2]
                      and b.yMax() >= keep_out[3] for b in blockages)
        inner = (keep_out[0] + 1, keep_out[1] + 1, keep_out[2] - 1, keep_out[3] - 1)

        def overlaps(other):
            return (other.xMin() < inner[2] and other.xMax() > inner[0]
                    and other.yMin() < inner[3] and other.yMax() > inner[1])
        row_hits = sum(1 for row in rows if overlaps(row))
        cell_hits = sum(1 for cell in cells if overlaps(cell))
        report(f"keep-out {name}", halo_ok and covered and row_hits == 0 and cell_hits == 0,
               f"halo {'yes' if halo_ok else 'no'}, blockage {'yes' if covered else 'no'}, "
               f"{row_hits} rows and {cell_hits} cells inside {HALO_MIN:.0f} um")


def check_output_column(block):
    macro_east = max(inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK")
    registers = [inst for inst in block.getInsts() if OUTPUT_REGISTER.search(inst.getName())]
    outside = [inst.getName() for inst in registers if inst.getBBox().xMin() < macro_east]
    report("output registers", len(registers) >= 19 and not outside,
           f"{len(registers)} in u_link_tx, {len(outside)} west of the east column")


def check_pads(block):
    die = block.getDieArea()
    placed = {}
    for inst in block.getInsts():
        if inst.getName().startswith("u_pad_"):
            box = inst.getBBox()
            distance = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
            placed[inst.getName()] = (min(distance, key=distance.get), box, inst.getMaster().getName())
    report("pad count", len(placed) == pinout.PAD_COUNT, f"{len(placed)} pads, plan {pinout.PAD_COUNT}")

    for side, pads in pinout.SIDES.items():
        names = [pinout.instance(pad) for pad in pads]
        absent = [name for name in names if name not in placed]
        wrong_side = [name for name in names if name in placed and placed[name][0] != side]
        along = (lambda box: box.yMin()) if side in ("west", "east") else (lambda box: box.xMin())
        found = sorted((name for name in names if name in placed), key=lambda name: along(placed[name][1]))
        wrong_master = []
        for pad, name in zip(pads, names):
            if name not in placed:
                continue
            kind = pad.split("_")[0]
            default = "sg13g2_IOPadOut30mA" if pad.startswith(OUTPUT_PADS) else "sg13g2_IOPadIn"
            if placed[name][2] != PAD_MASTER.get(kind, default):
                wrong_master.append(name)
        ok = not absent and not wrong_side and found == names and not wrong_master
        report(f"pads {side}", ok,
               f"{len(names)} pads, order {'as planned' if found == names else 'differs'}, "
               f"absent {absent}, wrong side {wrong_side}, wrong cell {wrong_master}")


def loads_through_buffers(net):
    """Sink pins reached from a net through buffers, inverters and delay cells."""
    sinks = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()):
                output = inst.getFirstOutput()
                if output is not None:
                    stack.append(output.getNet())
            else:
                sinks.append(iterm)
    return sinks


def check_chains(block):
    flops = {}
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.findMTerm("CLK") is None or master.findMTerm("Q") is None:
            continue
        if master.findMTerm("SCD") is None:
            plain.append(inst.getName())
        else:
            flops[inst.getName()] = inst
    report("scan flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} flops without scan")

    enable_net = block.findInst("u_pad_scan_en").findITerm("p2c").getNet()
    enable_sinks = set()
    if enable_net is not None:
        enable_sinks = {(iterm.getInst().getName(), iterm.getMTerm().getName())
                        for iterm in loads_through_buffers(enable_net)}
    no_enable = [name for name in flops if (name, "SCE") not in enable_sinks]
    report("scan enable", not no_enable, f"{len(flops) - len(no_enable)} of {len(flops)} SCE pins on scan_en")

    lengths = []
    visited = set()
    problems = []
    for chain in range(4):
        net = block.findInst(f"u_pad_scan_in_{chain}").findITerm("p2c").getNet()
        end = f"u_pad_scan_out_{chain}"
        length = 0
        last = None
        while True:
            sinks = loads_through_buffers(net) if net is not None else []
            scan_sinks = [sink for sink in sinks if sink.getMTerm().getName() == "SCD"]
            reached_end = any(sink.getInst().getName() == end and sink.getMTerm().getName() == "c2p"
                              for sink in sinks)
            if reached_end and not scan_sinks:
                break
            if len(scan_sinks) != 1 or reached_end:
                problems.append(f"chain {chain} forks or breaks after {length} flops")
                break
            inst = scan_sinks[0].getInst()
            if inst.getName() in visited:
                problems.append(f"chain {chain} revisits {inst.getName()}")
                break
            visited.add(inst.getName())
            length += 1
            last = inst
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        if last is not None and SYNC_FIRST_STAGE.search(last.getName()):
            problems.append(f"chain {chain} ends on synchronizer first stage {last.getName()}")
    unchained = len(set(flops) - visited)
    balanced = max(lengths) - min(lengths) <= 1
    report("scan chains", balanced and not problems and unchained == 0,
           f"lengths {lengths}, {unchained} flops outside the chains" + (f", {problems}" if problems else ""))


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_layers(block, config):
    settings = read_settings(config)
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report("signal layers", top == "TopMetal1" and bottom in ("Metal1", "Metal2"),
           f"{bottom} to {top}, plan Metal1 or Metal2 to TopMetal1")

    signal_on_top = 0
    power_on_top = 0
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            count = sum(1 for box in swire.getWires()
                        if not box.isVia() and box.getTechLayer().getName() == "TopMetal2")
            if supply:
                power_on_top += count
            else:
                signal_on_top += count
        wire = net.getWire()
        if wire is not None and not supply:
            shapes = odb.dbWireShapeItr()
            shape = odb.dbShape()
            shapes.begin(wire)
            while shapes.next(shape):
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                    signal_on_top += 1
    # Chip ports sit on the bond pads, whose opening is TopMetal2 by construction
    bond_pads = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]
    on_bond_pads = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != "TopMetal2":
                    continue
                if any(pad.xMin() <= box.xMin() and pad.yMin() <= box.yMin() and pad.xMax() >= box.xMax()
                       and pad.yMax() >= box.yMax() for pad in bond_pads):
                    on_bond_pads += 1
                else:
                    signal_on_top += 1
    report("TopMetal2 power only", signal_on_top == 0 and power_on_top > 0,
           f"{signal_on_top} signal shapes, {power_on_top} supply shapes, {on_bond_pads} port pins on bond pads")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    for path in (args.odb, args.config):
        if not os.path.isfile(path):
            print(f"check_floorplan: FAIL cannot read {path}")
            sys.exit(1)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"check_floorplan: {args.odb}")

    check_utilization(block, dbu)
    check_macros(block, dbu)
    check_output_column(block)
    check_pads(block)
    check_chains(block)
    check_layers(block, args.config)

    if failures:
        print(f"check_floorplan: FAILED {len(failures)}: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: PASSED")


if __name__ == "__main__":
    main()
