"""Draw a placed or routed level as a PNG: python3 layout_picture.py DEF PNG LEF..."""

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.add_missing_layers()

# the top's M8 and M9 mesh would hide everything below it
hidden = ("M8", "M9", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source.split("/")[0].split(" ")[0] in hidden or any(properties.name.startswith(h) for h in hidden if properties.name):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 800, 400)
