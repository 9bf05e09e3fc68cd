import pya

# Renders a DEF with its LEFs and the kit's layer colours, for the README.
# Variables come from klayout's -rd options: layout_def, png, lefs, layers.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False
view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = 600
layout = view.cellview(0).layout()
box = layout.top_cell().bbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height} pixels")
