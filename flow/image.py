import pya

# Run as: klayout -zz -rd def_file=DEF -rd lef_files="LEF ..." -rd image=PNG [-rd routed=1] -r image.py
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# Placed: cell outlines, the memories' M4 obstruction, the keep-out's placement blockage and
# the supply straps on M9. Everything else would hide the cells.
styles = {
    "OUTLINE": (0x404040, 1),
    "M4.OBS": (0x3060c0, 0),
    "PLACEMENT_BLK": (0xd04040, 0),
    "M9": (0xd0a000, 1),
}

# Routed: signal wiring by layer and the keep-out. Cell outlines would cover the wires.
if globals().get("routed") == "1":
    styles = {
        "PLACEMENT_BLK": (0xd04040, 0),
        "M2": (0x4080ff, 1),
        "M3": (0x40c040, 1),
        "M4": (0xc040c0, 1),
        "M5": (0xff8000, 1),
        "M6": (0x00a0a0, 1),
        "M7": (0x808000, 1),
    }

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    style = styles.get(properties.source_name)
    properties.visible = style is not None
    if style:
        properties.fill_color = style[0]
        properties.frame_color = style[0]
        properties.dither_pattern = style[1]
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(image, 800, 625)
