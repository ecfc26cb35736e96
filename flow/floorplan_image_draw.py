import json

import pya

# Run as: klayout -zz -rd geometry=JSON -rd image=PNG -r floorplan_image_draw.py
with open(geometry) as source:
    shapes = json.load(source)

um = shapes["dbu"]
view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 1.0 / um
top = layout.create_cell("cnb_floorplan")
die_x0, die_y0, die_x1, die_y1 = shapes["die"]

# STYLES
# name: (fill, frame, dither pattern, frame width), bottom to top, as the view draws later
# layers over earlier ones.
lanes = sorted((group for group in shapes["cells"] if group != "other"), key=lambda group: int(group[4:]))
lane_colors = [0xf28e2b, 0x59a14f, 0xb07aa1, 0xe0b400, 0x4eb3d3, 0xff6f91]
pin_colors = {"west": 0x00838f, "east": 0xc2185b, "north": 0x6d4c41, "south": 0x303030}
styles = {"other": (0xcccccc, 0xcccccc, 0, 1)}
for lane, color in zip(lanes, lane_colors):
    styles[lane] = (color, color, 0, 1)
styles["macros"] = (0x4e79a7, 0x24405f, 0, 1)
for edge, color in pin_colors.items():
    styles[f"pins {edge}"] = (color, color, 0, 1)
styles["die"] = (0x303030, 0x303030, 1, 2)
styles["keep-out"] = (0xd62728, 0xd62728, 5, 2)
# A frame width of 0 keeps the view from marking each text's origin with a dot.
styles["macro labels"] = (0xffffff, 0xffffff, 1, 0)
styles["labels"] = (0x000000, 0x000000, 1, 0)

layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(styles)}


def text(layer, string, x, y, size, left=False, rotation=pya.Trans.R0):
    label = pya.Text(string, pya.Trans(rotation, round(x), round(y)))
    label.size = round(size * um)
    label.font = 2
    if left:
        label.move(0, -round(size * um / 2))
    else:
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
    top.shapes(layers[layer]).insert(label)


# DIE, MACROS AND CELLS
top.shapes(layers["die"]).insert(pya.Box(*shapes["die"]))

for macro in shapes["macros"]:
    box = pya.Box(*macro["box"])
    top.shapes(layers["macros"]).insert(box)
    text("macro labels", macro["role"], box.center().x, box.center().y, 4.0)

for group, boxes in shapes["cells"].items():
    if group not in layers:
        raise SystemExit(f"floorplan_image_draw.py: no colour left for {group}")
    region = pya.Region()
    for cell in boxes:
        region.insert(pya.Box(*cell))
    top.shapes(layers[group]).insert(region.merged())

for blockage in shapes["blockages"]:
    box = pya.Box(*blockage)
    top.shapes(layers["keep-out"]).insert(box)
    text("keep-out", "keep-out", box.center().x, box.center().y, 4.0)

# PIN EDGES
# Pins are a few nm deep, so each is drawn as a mark pointing out of the die from its edge.
mark = round(3.0 * um)
spans = {}
for pin in shapes["pins"]:
    x0, y0, x1, y1 = pin["box"]
    distances = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
    edge = min(distances, key=distances.get)
    if edge == "west":
        box = pya.Box(die_x0 - mark, y0, die_x0, y1)
    elif edge == "east":
        box = pya.Box(die_x1, y0, die_x1 + mark, y1)
    elif edge == "south":
        box = pya.Box(x0, die_y0 - mark, x1, die_y0)
    else:
        box = pya.Box(x0, die_y1, x1, die_y1 + mark)
    top.shapes(layers[f"pins {pin['group']}"]).insert(box)
    span = spans.setdefault(pin["group"], {"edge": edge, "names": set(), "box": pya.Box()})
    span["names"].add(pin["name"])
    span["box"] += box

# The label names the prefixes of the group's ports, so a pin moved to another edge shows
# up in the other edge's colour and in its label.
gap = 2.5 * um
size = 3.5
for group, span in spans.items():
    prefixes = " ".join(sorted({name.split("_")[0] + "_" for name in span["names"]}))
    label = f"{group}: {prefixes} ({len(span['names'])})"
    center = span["box"].center()
    offset = gap + size * um / 2
    if span["edge"] == "west":
        text("labels", label, span["box"].left - offset, center.y, size, rotation=pya.Trans.R90)
    elif span["edge"] == "east":
        text("labels", label, span["box"].right + offset, center.y, size, rotation=pya.Trans.R90)
    elif span["edge"] == "south":
        text("labels", label, center.x, span["box"].bottom - offset, size)
    else:
        text("labels", label, center.x, span["box"].top + offset, size)

# TITLE
database = shapes["database"].split("/")[-1]
width = (die_x1 - die_x0) / um
height = (die_y1 - die_y0) / um
text("labels", f"cnb floorplan, {database}, die {width:.1f} x {height:.1f} um",
     die_x0, die_y1 + 14 * um, 4.0, left=True)

# LEGEND
columns = [[(lane, f"lane {lane[4:]} (g_lane[{lane[4:]}])") for lane in lanes],
           [("macros", "SRAM fakeram_256x128"), ("other", "other logic"), ("keep-out", "keep-out")],
           [(f"pins {group}", f"pins {group}") for group in pin_colors if group in spans]]
for column, entries in enumerate(columns):
    x = die_x0 + column * 80 * um
    for row, (layer, label) in enumerate(entries):
        y = die_y0 - (14 + 7 * row) * um
        top.shapes(layers[layer]).insert(pya.Box(x, y - 2.25 * um, x + 6 * um, y + 2.25 * um))
        text("labels", label, x + 8 * um, y, size, left=True)

# VIEW
view.select_cell(top.cell_index(), index)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
for name, layer in layers.items():
    fill, frame, dither, frame_width = styles[name]
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)

# Text origins count in the box but their bodies do not, hence the margin.
extent = top.dbbox().enlarged(pya.DVector(5, 5))
extent.top += 4
view.zoom_box(extent)
view.save_image(image, 900, 700)
