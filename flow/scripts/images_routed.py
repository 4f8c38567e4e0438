import csv
import os

import pya

env = os.environ
build = env["BUILD"]
level = env["LEVEL"]
width = 900


def save(view, picture, box):
    height = max(200, int(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    size = os.path.getsize(picture)
    print(f"picture: {picture}, {size} bytes")
    if size > 200000:
        raise SystemExit(f"picture: {picture} is larger than 200 kB")


# ROUTED LAYOUT
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefs = [env["TECH_LEF"]] + (env["SC_LEFS"] + " " + env["MACRO_LEFS"] + " " + env.get("EXTRA_LEFS", "")).split()
lefdef.lef_files = [os.path.abspath(name) for name in lefs]

view = pya.LayoutView()
view.load_layout(os.path.join(build, "final.def"), options, True)
view.max_hier()

# Signal metal from M2 up, with macro outlines. M1 and the cells would only
# grey the picture at this size.
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "OUTLINE"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name.split("@")[0].strip().split(" ")[0]
    properties.visible = name in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
save(view, os.path.join(build, f"{level}_routed.png"), view.cellview(0).layout().top_cell().dbbox())

# CONGESTION
# The late change's picture (ROUTED_ONLY=1) has no map: its route was not
# judged on a global-route map of its own.
if env.get("ROUTED_ONLY") == "1":
    raise SystemExit(0)

# Five bands of gcell usage, from green (under half) to red (over capacity).
bands = [(0.5, 0x2e7d32), (0.7, 0x9ccc65), (0.85, 0xfdd835), (1.0, 0xfb8c00), (float("inf"), 0xc62828)]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
band_layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
macro_layer = layout.layer(20, 0)
die_layer = layout.layer(21, 0)
with open(os.path.join(build, "congestion.csv")) as handle:
    for row in csv.DictReader(handle):
        box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        if row["kind"] == "gcell":
            usage = float(row["usage"])
            band = next(index for index, (limit, _) in enumerate(bands) if usage <= limit)
            top.shapes(band_layers[band]).insert(box)
        elif row["kind"] == "macro":
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(die_layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (_, color) in enumerate(bands):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, color in (("20/0", 0x000000), ("21/0", 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
save(view, os.path.join(build, f"{level}_congestion.png"), top.dbbox())
