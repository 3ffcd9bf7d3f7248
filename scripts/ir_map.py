# Static IR drop maps

import argparse
import math
import re
import shutil
import struct
import subprocess
import sys
import textwrap
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_clock import LIMIT, RAIL_LIMIT, SCALE, clean, fail, rail_file, read_supply, read_voltages  # noqa: E402
from openroad import Design, Tech  # noqa: E402

WIDTH = 1200
LEGEND = 260
MARGIN = 140
TITLE = 118
ROW = 15
FONT = "DejaVu-Sans"
BOLD = "DejaVu-Sans-Bold"
BIN = 3
EMPTY = (214, 214, 214)
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
PAD_FILL = {"VDD": "#c62828", "VSS": "#1565c0", "IOVDD": "#b0b0b0", "IOVSS": "#b0b0b0", None: "#ececec"}
PAD_TEXT = {"VDD": "#9a1010", "VSS": "#0d3c8c", None: "#000000"}
TRUNK = [("trunk", re.compile(r"clk_trunk_\d+$")), ("htree", re.compile(r"clk_h_[01]*(_r\d+)?$")),
         ("node", re.compile(r"clk_node_\d+$")), ("tap", re.compile(r"clk_tap_\d+$")),
         ("sram", re.compile(r"clk_sram_\w+$"))]
PADDING = re.compile(r"clk_pad_\d+$")
ROOT_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
ROOT_LEVELS = 10


def write_png(path, width, height, pixels):
    """RGB picture from a bytearray, rows top down."""
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    stride = width * 3
    rows = b"".join(b"\x00" + bytes(pixels[row * stride:(row + 1) * stride]) for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(share):
    """Dark blue at no drop through green and yellow to red at the top of the scale."""
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 150, 200)), (0.6, (90, 190, 80)), (0.8, (240, 210, 40)),
             (1.0, (200, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def text_width(text, size):
    return len(text) * size * 0.62


def nice_step(span, count):
    """Round tick step giving about count ticks over span."""
    raw = span / count
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


class Drawing:
    """ImageMagick drawing commands (MVG) in pixels."""

    def __init__(self, width, height):
        self.lines = [f"viewbox 0 0 {width} {height}", "fill white", "stroke none",
                      f"rectangle 0,0 {width},{height}"]

    def add(self, *lines):
        self.lines += lines

    def text(self, x, y, text, size=12, font=FONT, fill="#000000", anchor="start", halo=False):
        self.add("push graphic-context", f"font {font}", f"font-size {size}", f"text-anchor {anchor}")
        if halo:
            self.add("fill none", "stroke white", "stroke-width 3", f"text {x:.1f},{y:.1f} {quote(text)}")
        self.add("stroke none", f"fill {quote(fill)}", f"text {x:.1f},{y:.1f} {quote(text)}", "pop graphic-context")

    def box(self, x0, y0, x1, y1, fill="none", stroke="none", width=1, opacity=None):
        # Give fill-opacity only with a colour, because it turns fill none into opaque black
        self.add("push graphic-context", f"fill {quote(fill)}", f"stroke {quote(stroke)}", f"stroke-width {width}")
        if opacity is not None:
            self.add(f"fill-opacity {opacity}")
        self.add(f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "pop graphic-context")

    def line(self, points, stroke="#000000", width=1.0):
        path = " ".join(f"{x:.1f},{y:.1f}" for x, y in points)
        self.add("push graphic-context", "fill none", f"stroke {quote(stroke)}", f"stroke-width {width}",
                 f"polyline {path}", "pop graphic-context")

    def circle(self, x, y, radius, fill="none", stroke="#000000", width=1.0):
        self.add("push graphic-context", f"fill {quote(fill)}", f"stroke {quote(stroke)}", f"stroke-width {width}",
                 f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}", "pop graphic-context")

    def save(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


def pin_point(iterm, dbu):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x / dbu, y / dbu


def clock_marks(block, dbu):
    """Cells and wires of the clock trunk, or of the root buffers on a database without one."""
    cells = {}
    for inst in block.getInsts():
        for kind, pattern in TRUNK:
            if pattern.match(inst.getName()):
                cells[inst.getName()] = (kind, inst)
    trunk = bool(cells)

    # Walk the first levels of plain buffers and inverters below the clk pad when there is no trunk
    pad = block.findInst("u_pad_clk")
    if pad is None or pad.findITerm("p2c").getNet() is None:
        fail("no clk pad net")
    level = [pad.findITerm("p2c").getNet()] if not trunk else []
    for _ in range(ROOT_LEVELS):
        below = []
        for net in level:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and ROOT_CELL.match(inst.getMaster().getName()) \
                        and inst.getName() not in cells:
                    outputs = [output.getNet() for output in inst.getITerms()
                               if output.isOutputSignal() and output.getNet() is not None]
                    if outputs:
                        cells[inst.getName()] = ("root", inst)
                        below += outputs
        level = below
    if not cells:
        fail("no clock trunk cells and no clock root buffers")

    # Join each driver to the marked cells it feeds, through the padding buffers of the branch balancing
    drivers = [pad.findITerm("p2c")] + [output for _, inst in cells.values() for output in inst.getITerms()
                                         if output.isOutputSignal() and output.getNet() is not None]
    wires = []
    for driver in drivers:
        start = pin_point(driver, dbu)
        nets = [driver.getNet()]
        while nets:
            for iterm in nets.pop().getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal():
                    continue
                if inst.getName() in cells:
                    wires.append((start, pin_point(iterm, dbu)))
                elif PADDING.match(inst.getName()):
                    nets += [output.getNet() for output in inst.getITerms()
                             if output.isOutputSignal() and output.getNet() is not None]
    marks = []
    for kind, inst in cells.values():
        box = inst.getBBox()
        marks.append((kind, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    return trunk, marks, wires


def read_floorplan(block, dbu):
    """Die, pads, SRAMs and the core ring of each rail, in um."""
    def microns(box):
        return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu

    pads = []
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            srams.append((clean(inst.getName()), microns(inst.getBBox())))
        elif master.getType().startswith("PAD") and master.getType() != "PAD_SPACER":
            pads.append((clean(inst.getName()), SUPPLY_PADS.get(master.getName()), microns(inst.getBBox())))
    rings = {}
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getWireShapeType() == "RING":
                    rings.setdefault(net.getName(), []).append(microns(shape))
    return microns(block.getDieArea()), pads, srams, rings


def read_power(log):
    if not log.is_file():
        fail(f"cannot read {log}")
    match = re.search(r"Total power\s*:\s*([-+\d.eE]+)\s*W", log.read_text(errors="replace"))
    if not match:
        fail(f"no total power in {log}")
    return float(match.group(1))


def place_labels(wanted, low, high, gap):
    """Spread label positions along one axis to at least gap apart, staying inside low and high."""
    order = sorted(range(len(wanted)), key=lambda index: wanted[index])
    placed = [0.0] * len(wanted)
    position = low - gap
    for index in order:
        position = max(wanted[index], position + gap)
        placed[index] = position
    overflow = position - high
    if overflow > 0:
        for index in order:
            placed[index] -= overflow
    return placed


def draw(args, rail, kind, supply, floorplan, clock, path, power, work):
    die, pads, srams, rings = floorplan
    trunk, marks, wires = clock
    if rail not in rings:
        fail(f"no core ring shapes on {rail}")

    def drop_of(volts):
        return 100 * ((supply - volts) if kind == "POWER" else volts) / supply

    _, points = read_voltages(path)
    # Name a cell rather than a filler where both share the worst voltage
    worst_x, worst_y, worst_volts, worst_name = max(
        points, key=lambda point: (drop_of(point[2]), not point[3].startswith("FILLER")))
    worst = drop_of(worst_volts)
    top = max(RAIL_LIMIT / SCALE, worst)

    # Size the picture from the die
    scale = (WIDTH - LEGEND - 2 * MARGIN) / (die[2] - die[0])
    left = MARGIN
    top_edge = TITLE + 3 * ROW + 10
    height = round(top_edge + (die[3] - die[1]) * scale + 3 * ROW + 40)

    def to_pixel(x, y):
        return left + (x - die[0]) * scale, top_edge + (die[3] - y) * scale

    # Bin the worst drop inside the core ring
    ring = rings[rail]
    x0, y0 = min(box[0] for box in ring), min(box[1] for box in ring)
    x1, y1 = max(box[2] for box in ring), max(box[3] for box in ring)
    columns = math.ceil((x1 - x0) * scale / BIN)
    rows = math.ceil((y1 - y0) * scale / BIN)
    grid = [None] * (columns * rows)
    for x, y, volts, _ in points:
        column = int((x - x0) * scale / BIN)
        row = rows - 1 - int((y - y0) * scale / BIN)
        if 0 <= column < columns and 0 <= row < rows:
            value = drop_of(volts)
            index = row * columns + column
            if grid[index] is None or value > grid[index]:
                grid[index] = value
    pixels = bytearray(columns * BIN * rows * BIN * 3)
    stride = columns * BIN * 3
    for index, value in enumerate(grid):
        rgb = bytes(EMPTY if value is None else colour(value / top)) * BIN
        row, column = divmod(index, columns)
        for line in range(BIN):
            start = (row * BIN + line) * stride + column * BIN * 3
            pixels[start:start + BIN * 3] = rgb
    raster = work / f"ir_{rail}_raster.png"
    write_png(raster, columns * BIN, rows * BIN, pixels)

    drawing = Drawing(WIDTH, height)
    millivolts = supply * 10

    # Write the title
    run = f", run {args.run}" if args.run else ""
    drawing.text(24, 32, f"{rail} static IR drop{run}", size=22, font=BOLD)
    drawing.text(24, 58, f"Worst {worst * millivolts:.1f} mV ({worst:.3f}% of {supply:.2f} V) at "
                 f"x {worst_x:.0f} um, y {worst_y:.0f} um, {rail} pin of {worst_name or 'the grid'}", size=15)
    drawing.text(24, 80, f"Sign-off IR run at the workload power, {power * 1000:.0f} mW in total. "
                 f"At {SCALE} times the power, as the own IR check judges it:", size=14)
    drawing.text(24, 100, f"{worst * SCALE * millivolts:.1f} mV ({worst * SCALE:.3f}%) against the "
                 f"specification's {RAIL_LIMIT:g}% for the rail and {LIMIT:g}% at clock cells and timestamp flops.",
                 size=14)

    # Draw the heat map, die and core ring
    px0, py0 = to_pixel(x0, y1)
    drawing.add(f"image over {px0:.1f},{py0:.1f} {columns * BIN},{rows * BIN} {quote(str(raster))}")
    drawing.box(*to_pixel(die[0], die[3]), *to_pixel(die[2], die[1]), stroke="#000000", width=1.5)
    for box in ring:
        drawing.box(*to_pixel(box[0], box[3]), *to_pixel(box[2], box[1]), fill="#202020")

    # Draw the SRAMs
    blocks = []
    for name, box in srams:
        bx0, by0 = to_pixel(box[0], box[3])
        bx1, by1 = to_pixel(box[2], box[1])
        drawing.box(bx0, by0, bx1, by1, fill="#ffffff", opacity=0.35, stroke="#000000", width=1.5)
        blocks.append((name, (bx0, by0, bx1, by1)))

    # Draw the pads, the rail's own with a heavy edge
    labels = []
    for name, supply_net, box in pads:
        bx0, by0 = to_pixel(box[0], box[3])
        bx1, by1 = to_pixel(box[2], box[1])
        own = supply_net == rail
        drawing.box(bx0, by0, bx1, by1, fill=PAD_FILL[supply_net], stroke="#000000" if own else "#808080",
                    width=2 if own else 1)
        if supply_net in ("VDD", "VSS") or name == "u_pad_clk":
            labels.append((name, supply_net, own, (bx0, by0, bx1, by1)))

    # Name the core supply pads and the clk pad outside the die
    dx0, dy0 = to_pixel(die[0], die[3])
    dx1, dy1 = to_pixel(die[2], die[1])
    sides = {"west": [], "east": [], "north": [], "south": []}
    for label in labels:
        bx0, by0, bx1, by1 = label[3]
        distance = {"west": bx0 - dx0, "east": dx1 - bx1, "north": by0 - dy0, "south": dy1 - by1}
        sides[min(distance, key=distance.get)].append(label)
    for side, group in sides.items():
        if not group:
            continue
        upright = side in ("west", "east")
        if upright:
            wanted = [(label[3][1] + label[3][3]) / 2 for label in group]
            placed = place_labels(wanted, dy0 + 6, dy1 - 6, ROW)
        else:
            wanted = [(label[3][0] + label[3][2]) / 2 for label in group]
            placed = [None] * len(group)
            ends = []
            for index in sorted(range(len(group)), key=lambda index: wanted[index]):
                span = text_width(group[index][0], 12) / 2 + 6
                level = next((level for level, end in enumerate(ends) if wanted[index] - span > end), len(ends))
                if level == len(ends):
                    ends.append(0)
                ends[level] = wanted[index] + span
                placed[index] = level
        for (name, supply_net, own, (bx0, by0, bx1, by1)), wanted_at, at in zip(group, wanted, placed):
            colour_name = PAD_TEXT.get(supply_net, "#000000")
            font = BOLD if own else FONT
            if side == "west":
                drawing.line([(dx0 - 4, at), (dx0 + 2, at), (bx0, wanted_at)], stroke=colour_name)
                drawing.text(dx0 - 6, at + 4, name, font=font, fill=colour_name, anchor="end")
            elif side == "east":
                drawing.line([(dx1 + 4, at), (dx1 - 2, at), (bx1, wanted_at)], stroke=colour_name)
                drawing.text(dx1 + 6, at + 4, name, font=font, fill=colour_name)
            elif side == "north":
                y = dy0 - 6 - at * ROW
                drawing.line([(wanted_at, y + 2), (wanted_at, by0)], stroke=colour_name)
                drawing.text(wanted_at, y - 1, name, font=font, fill=colour_name, anchor="middle")
            else:
                y = dy1 + 16 + at * ROW
                drawing.line([(wanted_at, y - 12), (wanted_at, by1)], stroke=colour_name)
                drawing.text(wanted_at, y, name, font=font, fill=colour_name, anchor="middle")

    # Draw the clock trunk over the map
    for start, end in wires:
        corner = (end[0], start[1])
        path_points = [to_pixel(*start), to_pixel(*corner), to_pixel(*end)]
        drawing.line(path_points, stroke="#ffffff", width=4)
    for start, end in wires:
        corner = (end[0], start[1])
        drawing.line([to_pixel(*start), to_pixel(*corner), to_pixel(*end)], stroke="#000000", width=1.5)
    for mark, x, y in marks:
        px, py = to_pixel(x, y)
        if mark in ("trunk", "htree", "root"):
            drawing.box(px - 3.5, py - 3.5, px + 3.5, py + 3.5, fill="#000000", stroke="#ffffff")
        elif mark == "node":
            drawing.box(px - 5, py - 5, px + 5, py + 5, fill="#000000", stroke="#ffffff", width=1.5)
        elif mark == "tap":
            drawing.box(px - 5, py - 5, px + 5, py + 5, fill="#ffffff", stroke="#000000", width=2)
        else:
            drawing.circle(px, py, 4, fill="#ffffff", stroke="#000000", width=1.5)

    # Name the SRAMs above the clock wires
    for name, (bx0, by0, bx1, by1) in blocks:
        size = min(12, (bx1 - bx0 - 8) / (len(name) * 0.62))
        drawing.text((bx0 + bx1) / 2, (by0 + by1) / 2 + size / 3, name, size=round(size, 1), anchor="middle",
                     halo=True)

    # Ring the worst spot, with its label beside it clear of the SRAMs
    wx, wy = to_pixel(worst_x, worst_y)
    drawing.circle(wx, wy, 11, stroke="#ffffff", width=5)
    drawing.circle(wx, wy, 11, stroke="#000000", width=2)
    drawing.line([(wx - 17, wy), (wx - 6, wy)], width=2)
    drawing.line([(wx + 6, wy), (wx + 17, wy)], width=2)
    label = f"worst {worst * millivolts:.1f} mV"
    span = text_width(label, 13)
    spots = [(wx + 15, wy - 13, "start"), (wx + 15, wy + 24, "start"), (wx - 15, wy - 13, "end"),
             (wx - 15, wy + 24, "end")]

    def clear(spot):
        x, y, anchor = spot
        lx0, lx1 = (x, x + span) if anchor == "start" else (x - span, x)
        return all(lx1 < bx0 or lx0 > bx1 or y < by0 or y - 13 > by1 for _, (bx0, by0, bx1, by1) in blocks)
    x, y, anchor = next((spot for spot in spots if clear(spot)), spots[0])
    drawing.text(x, y, label, size=13, font=BOLD, anchor=anchor, halo=True)

    # Draw the colour scale in mV and in percent of the supply
    legend = WIDTH - LEGEND + 20
    bar_x, bar_top, bar_width = legend + 52, top_edge + 22, 26
    bar_height = min(420, (dy1 - dy0) * 0.5)
    drawing.text(legend, top_edge + 4, f"Drop, mV and % of {supply:.1f} V", size=13, font=BOLD)
    steps = 64
    for step in range(steps):
        share = (step + 0.5) / steps
        rgb = colour(1 - share)
        y = bar_top + bar_height * step / steps
        drawing.box(bar_x, y, bar_x + bar_width, y + bar_height / steps + 0.6,
                    fill="#%02x%02x%02x" % rgb)
    drawing.box(bar_x, bar_top, bar_x + bar_width, bar_top + bar_height, stroke="#000000")

    def bar_y(percent):
        return bar_top + bar_height * (1 - percent / top)

    step_mv = nice_step(top * millivolts, 9)
    value = 0.0
    while value <= top * millivolts + 1e-9:
        y = bar_y(value / millivolts)
        drawing.line([(bar_x - 5, y), (bar_x, y)])
        drawing.text(bar_x - 8, y + 4, f"{value:g}", anchor="end")
        value += step_mv
    step_percent = nice_step(top, 8)
    limits = {round(LIMIT / SCALE, 6): "clock limit", round(RAIL_LIMIT / SCALE, 6): "rail limit"}
    value = 0.0
    while value <= top + 1e-9:
        y = bar_y(value)
        drawing.line([(bar_x + bar_width, y), (bar_x + bar_width + 5, y)])
        drawing.text(bar_x + bar_width + 8, y + 4, f"{value:g}%")
        value += step_percent
    for limit, name in limits.items():
        y = bar_y(limit)
        drawing.line([(bar_x - 2, y), (bar_x + bar_width + 2, y)], stroke="#ffffff", width=3)
        drawing.line([(bar_x - 2, y), (bar_x + bar_width + 2, y)], stroke="#000000", width=1.5)
        drawing.text(bar_x + bar_width + 52, y + 4, name, size=11)
    y = bar_y(worst)
    drawing.line([(bar_x - 12, y - 6), (bar_x - 2, y), (bar_x - 12, y + 6)], width=2)

    # Explain the marks
    y = bar_top + bar_height + 34
    keys = [("pad", "VDD", "VDD pad"), ("pad", "VSS", "VSS pad"), ("pad", "IOVDD", "I/O supply pad"),
            ("pad", None, "signal pad"), ("ring", None, f"core ring ({rail})"), ("sram", None, "SRAM"),
            ("empty", None, "no cell pin")]
    if trunk:
        keys += [("trunk", None, "trunk and H-tree buffer"), ("node", None, "H-tree end"),
                 ("tap", None, "tap buffer"), ("sram clock", None, "SRAM clock buffer")]
    else:
        keys += [("root", None, "clock root buffer")]
    keys += [("worst", None, "worst drop")]
    for key, net, text in keys:
        cx, cy = legend + 12, y - 4
        if key == "pad":
            drawing.box(cx - 9, cy - 6, cx + 9, cy + 6, fill=PAD_FILL[net],
                        stroke="#000000" if net == rail else "#808080", width=2 if net == rail else 1)
        elif key == "ring":
            drawing.box(cx - 11, cy - 2, cx + 11, cy + 2, fill="#202020")
        elif key == "sram":
            drawing.box(cx - 11, cy - 7, cx + 11, cy + 7, fill="#ffffff", stroke="#000000", width=1.5)
        elif key == "empty":
            drawing.box(cx - 11, cy - 7, cx + 11, cy + 7, fill="#%02x%02x%02x" % EMPTY)
        elif key in ("trunk", "root"):
            drawing.line([(cx - 12, cy), (cx + 12, cy)], width=1.5)
            drawing.box(cx - 3.5, cy - 3.5, cx + 3.5, cy + 3.5, fill="#000000", stroke="#ffffff")
        elif key == "node":
            drawing.box(cx - 5, cy - 5, cx + 5, cy + 5, fill="#000000", stroke="#ffffff", width=1.5)
        elif key == "tap":
            drawing.box(cx - 5, cy - 5, cx + 5, cy + 5, fill="#ffffff", stroke="#000000", width=2)
        elif key == "sram clock":
            drawing.circle(cx, cy, 4, fill="#ffffff", stroke="#000000", width=1.5)
        else:
            drawing.circle(cx, cy, 7, stroke="#000000", width=2)
        drawing.text(legend + 32, y, text, size=13)
        y += 22

    # Note the limits and what the clock marks stand for
    notes = ["The arrow beside the scale marks the worst drop.",
             f"Limits at the workload power: clock {LIMIT / SCALE:g}% ({LIMIT:g}% at {SCALE} times) for clock cells "
             f"and timestamp flops, rail {RAIL_LIMIT / SCALE:g}% ({RAIL_LIMIT:g}% at {SCALE} times)."]
    if trunk:
        notes.append("Clock marks: clk_trunk_*, clk_h*, clk_node_*, clk_tap_* and clk_sram_* cells, wires drawn "
                     "from pin to pin.")
    else:
        notes.append(f"This database has no clock trunk (no clk_trunk_* cells), so the clock root buffers are "
                     f"drawn instead: the buffers and inverters of the first {ROOT_LEVELS} levels below the clk pad.")
    y += 6
    for note in notes:
        for line in textwrap.wrap(note, 34):
            drawing.text(legend, y, line, size=12)
            y += 16
        y += 6

    # Name the generator and its inputs
    drawing.text(24, height - 12, f"Drawn by scripts/ir_map.py from {Path(args.odb).name} and "
                 f"{path.name} of the sign-off IR run", size=11, fill="#606060")

    # Render with ImageMagick
    script = work / f"ir_{rail}.mvg"
    drawing.save(script)
    # Remove the last map first, so that a failed render leaves none behind
    picture = Path(args.out) / f"ir_{rail}.png"
    picture.unlink(missing_ok=True)
    result = subprocess.run(["magick", "-depth", "8", f"mvg:{script}", "-strip", "-define",
                             "png:compression-level=9", f"png24:{picture}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or result.stderr.strip() or not picture.is_file():
        fail(f"magick could not render {script}: {result.stderr.strip() or result.returncode}")
    print(f"ir_map: {picture} ({WIDTH} x {height} px, {picture.stat().st_size // 1024} kB), worst "
          f"{worst * millivolts:.1f} mV ({worst:.3f}%) at {worst_x:.1f} {worst_y:.1f} um, {worst_name}, "
          f"scale 0 to {top:.2f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--ir", required=True, help="folder of the sign-off IR run's NET.voltage.csv files")
    parser.add_argument("--out", required=True, help="folder for ir_NET.png")
    parser.add_argument("--work", required=True, help="folder for the drawing scripts and heat rasters")
    parser.add_argument("--run", help="run name for the titles")
    args = parser.parse_args()

    # Check the renderer first
    if shutil.which("magick") is None:
        fail("ImageMagick (magick) is not on the PATH, no map drawn")
    supply = read_supply()

    # Read the floorplan and the clock marks
    if not Path(args.odb).is_file():
        fail(f"cannot read {args.odb}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    floorplan = read_floorplan(block, dbu)
    clock = clock_marks(block, dbu)
    die, pads, srams, rings = floorplan
    print(f"ir_map: {args.odb}: {len(pads)} pads, {len(srams)} SRAMs, core ring on {', '.join(sorted(rings))}, "
          f"{len(clock[1])} {'clock trunk cells' if clock[0] else 'clock root buffers (no trunk)'}")
    if not any(net == "VDD" for _, net, _ in pads) or not any(net == "VSS" for _, net, _ in pads):
        fail("no VDD or VSS pads found")

    # Draw every supply rail of the IR run
    rails = {net.getName(): net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    found = [(name, kind, Path(args.ir) / rail_file(name)) for name, kind in sorted(rails.items())
             if (Path(args.ir) / rail_file(name)).is_file()]
    if {kind for _, kind, _ in found} != {"POWER", "GROUND"}:
        fail(f"no voltage files for both a power and a ground rail in {args.ir}")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for name, kind, path in found:
        power = read_power(path.with_name(path.name.replace(".voltage.csv", ".log")))
        draw(args, name, kind, supply, floorplan, clock, path, power, work)
    print(f"ir_map: {len(found)} maps in {args.out}")


if __name__ == "__main__":
    main()
