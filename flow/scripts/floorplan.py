import math
import os
import re

import odb
from openroad import Design, Tech

env = os.environ
level = env["LEVEL"]
build = env["BUILD"]

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(env["NETLIST"])
design.link(level)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def find_master(name):
    master = db.findMaster(name)
    if master is None:
        raise SystemExit(f"floorplan: no master {name}")
    return master


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# AREA WITH SCAN FLOPS
# Flops are counted at the size of their scan twin, which the scan stage swaps in
# after the floorplan is fixed. A flop with a true Q also gets an inverter there.
twin_of = {f"DFFHQNx{k}": f"SDFHx{k}" for k in (1, 2, 3)}
twin_of["DFFHQx4"] = "SDFHx4"
inverter_area = area(find_master("INVx1_ASAP7_75t_R"))

macros = []
cell_area = 0.0
flop_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    kind, _, flavour = master.getName().partition("_ASAP7_75t_")
    if kind in twin_of:
        cell_area += area(find_master(f"{twin_of[kind]}_ASAP7_75t_{flavour}"))
        cell_area += inverter_area if kind == "DFFHQx4" else 0.0
        flop_count += 1
    else:
        cell_area += area(master)
macro_area = sum(area(inst.getMaster()) for inst in macros)

# DIE AND CORE
# Rows are 0.27 um and M4 tracks 0.048 um. A core of 8k+4 rows puts the north
# macros (MX) and south macros (R0) on M4 tracks together, and the die height
# then keeps every pin on track when the partition is mirrored at the top.
site = None
for lib in db.getLibs():
    site = site or lib.findSite(env["SITE"])
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu
utilization = float(env["CORE_UTILIZATION"])
aspect = float(env["DIE_ASPECT"])
margin_x = float(env["CORE_MARGIN_X"])
margin_y = float(env["CORE_MARGIN_Y"])

core_target = (cell_area + macro_area) / utilization
rows = core_target / (aspect * row_height * row_height)
rows = max(int(round((math.sqrt(rows) - 4) / 8)) * 8 + 4, 8 * 28 + 4)
core_height = rows * row_height
x_step = 2 * site_width
core_width = round(core_target / core_height / x_step) * x_step
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y

design.evalTclString(
    f"initialize_floorplan -site {env['SITE']}"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}"
)
design.evalTclString(f"source {env['TRACKS_TCL']}")
core = block.getCoreArea()
die = block.getDieArea()

print(f"floorplan: {len(block.getInsts())} instances, {flop_count} flops, {len(macros)} macros")
print(f"floorplan: cell area {cell_area:.1f} um2 with scan flops, macro area {macro_area:.1f} um2")
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, {rows} rows")
print(f"floorplan: starting utilization {100 * (cell_area + macro_area) / (core_width * core_height):.2f}%")

# MACROS
# Each port's four banks form one row, port 0 on the north core edge and port 1 on
# the south edge, flush with it. Every macro keeps its pin edge to the west, where
# its bank pipeline sits, so the north row is mirrored about x only (MX).
# Seven logic columns of equal width lie between them, from west to east the
# intake and grant, banks 0 and 1, the shared pool, banks 2 and 3, and the
# return and configuration logic beside the east pins.
bank_of = {}
for inst in macros:
    name = inst.getName()
    port = re.search(r"port\D{0,3}(\d+)", name, re.IGNORECASE)
    bank = re.search(r"bank\D{0,3}(\d+)", name, re.IGNORECASE)
    if not (port and bank):
        raise SystemExit(f"floorplan: cannot tell port and bank of macro {name}")
    bank_of[(int(port.group(1)), int(bank.group(1)))] = inst
if sorted(bank_of) != [(p, b) for p in range(2) for b in range(4)]:
    raise SystemExit(f"floorplan: expected 8 macros for ports 0-1 and banks 0-3, found {sorted(bank_of)}")

macro_width = macros[0].getMaster().getWidth() / dbu
macro_height = macros[0].getMaster().getHeight() / dbu
column = (core_width - 4 * macro_width) / 7
halo = to_dbu(float(env["MACRO_HALO"]))
for (port, bank), inst in sorted(bank_of.items()):
    x = margin_x + column * (bank + 2 + (1 if bank >= 2 else 0)) + macro_width * bank
    x = round(x / site_width) * site_width
    if port == 0:
        y = core.yMax() / dbu - macro_height
        orient = "MX"
    else:
        y = core.yMin() / dbu
        orient = "R0"
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"floorplan: macro port {port} bank {bank} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) {inst.getName()}")

# ROWS AND TAPS
# The endcaps are tap cells too, so every row piece beside a macro starts and
# ends with a tap however short it is.
halo_um = float(env["MACRO_HALO"])
design.evalTclString(
    f"tapcell -distance {env['TAP_DISTANCE']} -tapcell_master {env['TAP_CELL']} -endcap_master {env['TAP_CELL']}"
    f" -halo_width_x {halo_um} -halo_width_y {halo_um}"
)

# PINS
# Signal pins lie on M4 tracks at the die edge, two tracks apart. Descriptors and
# grants are on the west edge, port 0 in the north half. Clock, reset, returns,
# configuration, error events and scan are on the east edge from its north end.
layer = tech.getDB().getTech().findLayer(env["PIN_LAYER"])
pitch = None
for grid in block.getTrackGrids():
    if grid.getTechLayer() == layer:
        origin, count, step = grid.getGridPatternY(0)
        pitch = step
        track_origin = origin
if pitch is None:
    raise SystemExit(f"floorplan: no tracks on {env['PIN_LAYER']}")
slot = 2 * pitch
pin_depth = to_dbu(0.24)
half_width = layer.getWidth() // 2


def bit(name):
    clean = name.replace("\\", "")
    match = re.match(r"^(\w+)\[(\d+)\]$", clean)
    return (match.group(1), int(match.group(2))) if match else (clean, 0)


def port_of(name):
    base, index = bit(name)
    widths = {"desc_data": 64, "grant_mask": 4}
    return index // widths.get(base, 1)


east_groups = ["clk", "rst_n", "scan_", "cfg_enable", "ret_", "cfg_req", "cfg_rsp", "ecc_"]


def order(name):
    base, index = bit(name)
    return (east_groups.index(next(g for g in east_groups if base.startswith(g))), index)


west = {0: [], 1: []}
east = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if name.startswith(("desc_", "grant_")):
        west[port_of(name)].append(bterm)
    elif any(name.startswith(group) for group in east_groups):
        east.append(bterm)
    else:
        raise SystemExit(f"floorplan: no side for pin {name}")


def snap(y):
    return track_origin + int(round((y - track_origin) / pitch)) * pitch


def place(bterm, x_edge, y):
    pin = odb.dbBPin_create(bterm)
    if x_edge == die.xMin():
        odb.dbBox_create(pin, layer, x_edge, y - half_width, x_edge + pin_depth, y + half_width)
    else:
        odb.dbBox_create(pin, layer, x_edge - pin_depth, y - half_width, x_edge, y + half_width)
    pin.setPlacementStatus("FIRM")


def by_bus(bterm):
    base, index = bit(bterm.getName())
    return (["desc_valid", "desc_ready", "desc_data", "grant_valid", "grant_mask"].index(base), index)


for port, bterms in west.items():
    bterms.sort(key=by_bus)
    half = (die.yMin() + die.yMax()) // 2
    centre = half + (die.yMax() - half) // 2 if port == 0 else die.yMin() + (half - die.yMin()) // 2
    y = snap(centre + (len(bterms) - 1) * slot // 2)
    for bterm in bterms:
        place(bterm, die.xMin(), y)
        y -= slot

east.sort(key=lambda bterm: order(bterm.getName()))
y = snap(core.yMax() - slot)
for bterm in east:
    place(bterm, die.xMax(), y)
    y -= slot

edge_slots = (die.yMax() - die.yMin()) // slot
print(f"pins: west edge {len(west[0]) + len(west[1])} of {edge_slots} slots on {env['PIN_LAYER']}")
print(f"pins: east edge {len(east)} of {edge_slots} slots on {env['PIN_LAYER']}, down to y = {(y + slot) / dbu:.3f} um")
print("pins: north edge 0, south edge 0")

odb.write_db(db, os.path.join(build, "2_floorplan.odb"))
