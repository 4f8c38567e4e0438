import os
import re

import odb
from openroad import Design, Tech

env = os.environ
level = env["LEVEL"]
build = env["BUILD"]

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEFS"].split() + env["EXTRA_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(env["NETLIST"])
design.link(level)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def um(value):
    return value / dbu


# PARTITIONS
# Quadrant ports 0 and 1 go to the south-west copy, 2 and 3 to the north-west,
# 4 and 5 to the south-east and 6 and 7 to the north-east.
orient_of = {"u_slice_sw": "R0", "u_slice_nw": "MX", "u_slice_se": "MY", "u_slice_ne": "R180"}
partitions = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
if sorted(partitions) != sorted(orient_of):
    raise SystemExit(f"floorplan: expected partitions {sorted(orient_of)}, found {sorted(partitions)}")
master = partitions["u_slice_sw"].getMaster()
width = um(master.getWidth())
height = um(master.getHeight())

# DIE AND CORE
# Margins and the channel are multiples of the 0.048 um M4 pitch, so partition
# pins on M4 land on the top's tracks in all four orientations. A 9.72 um channel
# (36 rows) keeps the north pair's origin on that pitch, as the partition height
# is 0.024 um off it by design.
margin = float(env["TOP_MARGIN"])
channel = float(env["TOP_CHANNEL"])
spine = float(env["SPINE_WIDTH"])
row = 0.27
die_width = 2 * margin + 2 * width + spine
die_height = 2 * margin + 2 * height + channel
notch_height = round(die_height / 3 / row) * row
spine_west = margin + width
spine_east = spine_west + spine
north_y = margin + height + channel

# The core leaves the west, east and north margins to port buffers, and starts
# above the south margin, which is the pin band under the spine: no row and no
# supply strap lies in it.
core = (1.08, margin, die_width - 1.08, die_height - 1.08)
design.evalTclString(
    f"initialize_floorplan -site {env['SITE']} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}"
)
design.evalTclString(f"source {env['TRACKS_TCL']}")
die = block.getDieArea()
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, partitions {width:.3f} x {height:.3f} um")
print(f"floorplan: spine x {spine_west:.3f} to {spine_east:.3f} um, channel {channel:.3f} um, notch {notch_height:.3f} um tall")

origins = {
    "u_slice_sw": (margin, margin),
    "u_slice_nw": (margin, north_y),
    "u_slice_se": (spine_east, margin),
    "u_slice_ne": (spine_east, north_y),
}
halo = to_dbu(0.54)
for name, (x, y) in origins.items():
    design.evalTclString(
        f"place_macro -macro_name {name} -location {{{x:.3f} {y:.3f}}} -orientation {orient_of[name]}"
    )
    inst = partitions[name]
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"floorplan: {name} {inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})")
    if (box.xMin(), box.yMin()) != (to_dbu(x), to_dbu(y)):
        raise SystemExit(f"floorplan: {name} moved off its planned origin")

# NOTCH
# The clock, reset and thermal block owns the notch, so nothing of ours goes in:
# no cells, and an obstruction on every routing layer, which also stops the grid.
notch = [to_dbu(v) for v in (spine_west, die_height - notch_height, spine_east, die_height)]
odb.dbBlockage_create(block, *notch)
for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, *notch)

# ROWS AND TAPS
# Rows that come near the notch are cut at its sides before the taps go in. A
# row that only touches its south edge goes too, because its rail there would
# run along the obstruction.
for existing in list(block.getRows()):
    box = existing.getBBox()
    if box.yMax() <= notch[1] - halo or box.yMin() >= notch[3] or box.xMax() <= notch[0] or box.xMin() >= notch[2]:
        continue
    site = existing.getSite()
    step = existing.getSpacing()
    pieces = [(box.xMin(), notch[0] - halo), (notch[2] + halo, box.xMax())]
    name, orient = existing.getName(), existing.getOrient()
    odb.dbRow_destroy(existing)
    for index, (low, high) in enumerate(pieces):
        low = box.xMin() + -(-(low - box.xMin()) // step) * step
        sites = (high - low) // step
        if sites > 0:
            odb.dbRow_create(block, f"{name}_{index}", site, low, box.yMin(), orient, "HORIZONTAL", sites, step)

design.evalTclString(
    f"tapcell -distance {env['TAP_DISTANCE']} -tapcell_master {env['TAP_CELL']} -endcap_master {env['TAP_CELL']}"
    f" -halo_width_x {um(halo)} -halo_width_y {um(halo)}"
)

# PINS
technology = tech.getDB().getTech()
tracks = {grid.getTechLayer().getName(): grid for grid in block.getTrackGrids()}
depth = to_dbu(0.24)


def add_pin(bterm, layer, x1, y1, x2, y2):
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, technology.findLayer(layer), x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")


def partition_pin(bterm):
    net = bterm.getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            return iterm
    return None


# Descriptors and grants face their partition's pin on the outer edge, at the
# same height and on the same layer, so each crosses the margin straight.
side_pins = {"west": 0, "east": 0}
south = []
notch_pins = []
centre_x = (die.xMin() + die.xMax()) // 2
for bterm in block.getBTerms():
    name = bterm.getName().replace("\\", "")
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if name.startswith(("desc_", "grant_")):
        iterm = partition_pin(bterm)
        if iterm is None:
            raise SystemExit(f"floorplan: {name} reaches no partition")
        box = iterm.getBBox()
        layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName()
        y = (box.yMin() + box.yMax()) // 2
        half = technology.findLayer(layer).getWidth() // 2
        if box.xMin() < centre_x:
            add_pin(bterm, layer, die.xMin(), y - half, die.xMin() + depth, y + half)
            side_pins["west"] += 1
        else:
            add_pin(bterm, layer, die.xMax() - depth, y - half, die.xMax(), y + half)
            side_pins["east"] += 1
    elif name in ("clk", "rst_n"):
        notch_pins.append(bterm)
    elif name.startswith(("ret_", "ahb_", "scan_")):
        south.append(bterm)
    else:
        raise SystemExit(f"floorplan: no side for pin {name}")

# The south edge under the spine takes M5 slots two tracks apart and M7 slots
# three tracks apart, merged by x. Returns run west to east by egress port, then
# AHB-Lite beside the register block, then scan.


def slots(layer, step_tracks, low, high):
    origin, count, pitch = tracks[layer].getGridPatternX(0)
    first = origin + ((low - origin) // pitch + 1) * pitch
    positions = []
    x = first
    while x < high:
        positions.append((x, layer))
        x += step_tracks * pitch
    return positions


inset = to_dbu(1.0)
low, high = to_dbu(spine_west) + inset, to_dbu(spine_east) - inset
available = sorted(slots("M5", 2, low, high) + slots("M7", 3, low, high))


def south_order(bterm):
    name = bterm.getName().replace("\\", "")
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
    base, index = match.group(1), int(match.group(2) or 0)
    if base.startswith("ret_"):
        egress = index // 21 if base == "ret_data" else index
        return (0, egress, ["ret_valid", "ret_ready", "ret_data"].index(base), index)
    if base.startswith("ahb_"):
        return (1, 0, base, index)
    return (2, 0, base, index)


south.sort(key=south_order)
if len(south) > len(available):
    raise SystemExit(f"floorplan: {len(south)} south pins for {len(available)} slots")
spare = len(available) - len(south)
offset = spare // 2
for bterm, (x, layer) in zip(south, available[offset:]):
    half = technology.findLayer(layer).getWidth() // 2
    add_pin(bterm, layer, x - half, die.yMin(), x + half, die.yMin() + depth)

# Clock and reset enter from the notch on its south edge, at the spine's centre
# line, on M7.
origin, count, pitch = tracks["M7"].getGridPatternX(0)
middle = (notch[0] + notch[2]) // 2
middle = origin + (middle - origin) // pitch * pitch
half = technology.findLayer("M7").getWidth() // 2
for offset_tracks, bterm in zip((-2, 2), sorted(notch_pins, key=lambda b: b.getName())):
    x = middle + offset_tracks * pitch
    add_pin(bterm, "M7", x - half, notch[1] - depth, x + half, notch[1])

print(f"pins: west edge {side_pins['west']} on M4, east edge {side_pins['east']} on M4")
print(f"pins: south edge {len(south)} of {len(available)} slots under the spine"
      f" (M5 {len([s for s in available if s[1] == 'M5'])}, M7 {len([s for s in available if s[1] == 'M7'])}),"
      f" {100 * spare / len(available):.0f}% spare")
print(f"pins: notch south edge {len(notch_pins)} on M7")

odb.write_db(db, os.path.join(build, "2_floorplan.odb"))
