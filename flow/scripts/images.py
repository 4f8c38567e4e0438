import os

import pya

env = os.environ
build = env["BUILD"]
stage = env["PICTURE_STAGE"]
picture = os.path.join(build, f"{env['LEVEL']}_placed.png")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.abspath(lef) for lef in [env["TECH_LEF"]] + (env["SC_LEFS"] + " " + env["MACRO_LEFS"] + " " + env.get("EXTRA_LEFS", "")).split()]

view = pya.LayoutView()
view.load_layout(os.path.join(build, stage + ".def"), options, True)
view.max_hier()

# Cell outlines, pins and a few supply layers only, so the floorplan reads at a small size. The
# top leaves out its own M7 to M9 mesh, which would hide the partitions.
shown = {"OUTLINE", "M4.PIN", "M5.PIN", "M7.PIN", "M5", "M6", "M7", "M8", "M9", "M6.PIN", "PLACEMENT_BLK"}
if env["LEVEL"] == "icm_quadrant":
    shown -= {"M5", "M7", "M8", "M9"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name.split("@")[0].strip()
    properties.visible = name in shown or name.split(" ")[0] in shown
    view.set_layer_properties(layers, properties)
    layers.next()

names = set()
layers = view.begin_layers()
while not layers.at_end():
    names.add(layers.current().source_name)
    layers.next()
print("layers:", " ".join(sorted(names)))
view.zoom_fit()
width = 900
box = view.cellview(0).layout().top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"picture: {picture}, {os.path.getsize(picture)} bytes")
if os.path.getsize(picture) > 200000:
    raise SystemExit("picture: larger than 200 kB")
