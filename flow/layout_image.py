# Layout picture for the run records

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, True)
view.load_layer_props(layer_props)
view.max_hier_levels = int(globals().get("levels", "1"))
view.zoom_fit()
view.save_image(image_file, int(width), int(height))
print(f"layout_image: {image_file} written")
