# Layout picture of a placed or routed database
#
# Run with: openroad -python -exit scripts/layout_picture.py --odb DB --png OUT.png
# Cells are coloured by the unit that holds them, macros are grey, pads dark.
import argparse
import struct
import zlib

import numpy
import odb

UNITS = [
    ("u_core.u_fft_engine.u_butterfly", (214, 39, 40)),
    ("u_core.u_fft_engine.u_calibrator", (255, 127, 14)),
    ("u_core.u_fft_engine", (188, 189, 34)),
    ("u_core.u_resampler", (31, 119, 180)),
    ("u_core.u_fringe_timer", (148, 103, 189)),
    ("u_core.u_deglitch", (44, 160, 44)),
    ("u_core.u_sample_ring", (23, 190, 207)),
    ("u_core.u_link_tx", (227, 119, 194)),
    ("u_core.u_link_rx", (140, 86, 75)),
    ("u_core.u_packet_parser", (140, 86, 75)),
    ("u_core.u_mbist", (127, 127, 127)),
]
OTHER = (170, 170, 170)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = int(die.dy() * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Draw each instance as a filled box, macros and pads first
    def draw(box, rgb):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = height - int((box.yMax() - die.yMin()) * scale)
        y1 = max(y0 + 1, height - int((box.yMin() - die.yMin()) * scale))
        image[max(y0, 0):min(y1, height), max(x0, 0):min(x1, width)] = rgb

    core = block.getCoreArea()
    draw(core, (245, 245, 245))
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        if master.isBlock():
            draw(inst.getBBox(), (90, 90, 90))
        elif master.isPad() or master.getType().startswith("PAD"):
            draw(inst.getBBox(), (40, 40, 40))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and inst.isPlaced() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            draw(inst.getBBox(), colour(inst.getName()))
            cells += 1

    write_png(args.png, image)
    print(f"layout_picture: {cells} cells drawn, {width} x {height} pixels, written to {args.png}")


main()
