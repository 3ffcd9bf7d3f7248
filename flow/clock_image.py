"""Clock trunk picture."""

import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "core": (0x909090, 1),
    "macro": (0xA0B0D0, 0),
    "wire": (0xD02020, 3),
    "trunk": (0xD02020, 0),
    "htree": (0xD02020, 0),
    "node": (0x208020, 0),
    "tap": (0x2040D0, 0),
    "gate": (0xE08000, 0),
    "sram": (0x800080, 0),
    "padding": (0x606060, 0),
}
SIZE = {"trunk": 12, "htree": 12, "node": 14, "tap": 10, "gate": 10, "sram": 10, "padding": 5}


def main(data_path, image_path, width):
    layout = db.Layout()
    layout.dbu = 0.1
    top = layout.create_cell("clock")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLE)}
    for line in open(data_path):
        fields = line.split()
        kind = fields[0]
        if kind in ("core", "macro"):
            x0, y0, x1, y1 = map(float, fields[1:])
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        elif kind == "wire":
            x0, y0, x1, y1 = map(float, fields[1:])
            points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)]
            top.shapes(layers["wire"]).insert(db.DPath(points, 3.0))
        elif kind == "cell":
            name, x, y = fields[1], float(fields[2]), float(fields[3])
            half = SIZE[name] / 2
            top.shapes(layers[name]).insert(db.DBox(x - half, y - half, x + half, y + half))
    print(f"clock_image: {top.shapes(layers['wire']).size()} wires from {data_path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (color, dither) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(STYLE).index(name) + 1}/0@{index + 1}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(image_path, width, height)
    print(f"clock_image: {image_path} written, {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 400)
