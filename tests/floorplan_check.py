import os
import re
import sys

import odb

build = sys.argv[1]
placed = sys.argv[2] if len(sys.argv) > 2 else "5_gpl.odb"
config_file = sys.argv[3] if len(sys.argv) > 3 else "flow/config.mk"
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_db(name):
    path = os.path.join(build, name)
    if not os.path.exists(path):
        raise SystemExit(f"floorplan check: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


settings = {}
for line in open(config_file):
    match = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)

# FLOW SETTINGS
expected = {
    "CORE_UTILIZATION": "0.54",
    "MAX_ROUTING_LAYER_icm_slice": "M6",
    "MAX_ROUTING_LAYER_icm_quadrant": "M7",
    "SCAN_CHAINS": "4",
    "TAP_CELL": "TAPCELL_ASAP7_75t_R",
}
for key, value in expected.items():
    if settings.get(key) != value:
        fail(f"setting {key} is {settings.get(key)!r}, the target is {value!r}")
if float(settings.get("TAP_DISTANCE", "1e9")) > 30:
    fail(f"setting TAP_DISTANCE is {settings.get('TAP_DISTANCE')}, more than 30 um")

db, block = read_db(placed)
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
level = block.getName()

# UTILIZATION
# Standard cells with their scan flops plus macros, over the core, as placed by
# the scan stage and before any repair.
_, scanned = read_db("4_scan.odb")
cell_area = 0
macro_area = 0
for inst in scanned.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += size
    elif master.getType() != "CORE_WELLTAP" and not master.getName().startswith("TAPCELL"):
        cell_area += size
core_box = scanned.getCoreArea()
utilization = 100.0 * (cell_area + macro_area) / (core_box.dx() * core_box.dy())
print(f"utilization at floorplan {utilization:.2f}%")
if level == "icm_slice" and abs(utilization - 54.0) > 1.0:
    fail(f"starting utilization {utilization:.2f}% is not within 1 point of 54%")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if level == "icm_slice" and len(macros) != 8:
    fail(f"{len(macros)} macros, expected 8")
rows = list(block.getRows())
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    orient = inst.getOrient()
    allowed = ("R0", "MX", "MY") if level == "icm_slice" else ("R0", "MX", "MY", "R180")
    if orient not in allowed:
        fail(f"macro {name} is {orient}, only {', '.join(allowed)} keep it upright")
    halo = inst.getHalo()
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
        fail(f"macro {name} has no keep-out halo")
    else:
        keep_out = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        for row in rows:
            r = row.getBBox()
            if r.xMin() < keep_out[2] and keep_out[0] < r.xMax() and r.yMin() < keep_out[3] and keep_out[1] < r.yMax():
                fail(f"row {row.getName()} enters the keep-out of macro {name}")
                break
    if level == "icm_slice":
        port = re.search(r"port\D{0,3}(\d+)", name, re.IGNORECASE)
        port = int(port.group(1)) if port else -1
        if port == 0 and box.yMax() != core.yMax():
            fail(f"macro {name} of port 0 is not flush with the north core edge")
        if port == 1 and box.yMin() != core.yMin():
            fail(f"macro {name} of port 1 is not flush with the south core edge")
        if port not in (0, 1):
            fail(f"macro {name} belongs to no port")
        pins = [mterm for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL"]
        pin_x = min(mterm.getBBox().xMin() for mterm in pins)
        if orient in ("R0", "MX") and pin_x != 0:
            fail(f"macro {name} has its pin edge away from the west")

# PINS
# Horizontal pin layers keep their y under MX and R180 only if the die height
# is twice the track offset modulo the pitch.
west_names = ("desc_", "grant_")
east_names = ("clk", "rst_n", "ret_", "cfg_", "ecc_", "scan_")
centre_y = (die.yMin() + die.yMax()) // 2
grids = {grid.getTechLayer().getName(): grid for grid in block.getTrackGrids()}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName().replace("\\", "")
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"pin {name} is not placed")
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    y = (box.yMin() + box.yMax()) // 2
    if level != "icm_slice":
        continue
    if name.startswith(west_names):
        if box.xMin() != die.xMin():
            fail(f"pin {name} is not on the west edge")
        index = re.search(r"\[(\d+)\]", name)
        index = int(index.group(1)) if index else 0
        width = {"desc_data": 64, "grant_mask": 4}.get(name.split("[")[0], 1)
        north = index // width == 0
        if north != (y > centre_y):
            fail(f"pin {name} of port {index // width} is in the wrong half of the west edge")
    elif name.startswith(east_names):
        if box.xMax() != die.xMax():
            fail(f"pin {name} is not on the east edge")
        if y < centre_y:
            fail(f"pin {name} is not at the north end of the east edge")
    else:
        fail(f"pin {name} has no side in the plan")
    grid = grids.get(layer)
    if grid is None:
        fail(f"pin {name} is on {layer}, which has no tracks")
        continue
    origin, _, step = grid.getGridPatternY(0)
    if (y - origin) % step:
        fail(f"pin {name} is off the {layer} tracks")
    if (die.dy() - 2 * origin) % step:
        fail(f"die height {die.dy() / dbu} um puts {layer} pins off track when mirrored")
        break

# TOP OUTLINE
# The notch is the largest obstruction on M9. Nothing of ours may lie in it, and
# no vertical supply strap may cross the pin band under the core.
if level == "icm_quadrant":
    obstructions = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        obstructions.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    notch = max(obstructions.get("M9", [(0, 0, 0, 0)]), key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    if notch[3] != die.yMax() or notch[2] - notch[0] <= 0:
        fail("no notch obstruction reaches the north edge")
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and notch not in obstructions.get(layer.getName(), []):
            fail(f"the notch has no obstruction on {layer.getName()}")
    def inside(box):
        return box[0] < notch[2] and notch[0] < box[2] and box[1] < notch[3] and notch[1] < box[3]
    for inst in block.getInsts():
        b = inst.getBBox()
        if inside((b.xMin(), b.yMin(), b.xMax(), b.yMax())):
            fail(f"instance {inst.getName()} lies in the notch")
            break
    for row in rows:
        b = row.getBBox()
        if inside((b.xMin(), b.yMin(), b.xMax(), b.yMax())):
            fail(f"row {row.getName()} enters the notch")
            break
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if inside(shape):
                    fail(f"{net.getName()} has a {box.getTechLayer().getName()} shape in the notch")
                    break
                # A strap may reach just past the core edge to meet the edge rail.
                if not box.isVia() and box.getTechLayer().getDirection() == "VERTICAL" and box.yMin() < core.yMin() - dbu * 135 // 1000:
                    fail(f"{net.getName()} has a vertical {box.getTechLayer().getName()} strap in the south pin band")
                    break
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or bterm.getSigType() != "SIGNAL":
            continue
        box = boxes[0]
        if name.startswith(("desc_", "grant_")) and box.xMin() != die.xMin() and box.xMax() != die.xMax():
            fail(f"pin {name} is not on the west or east edge")
        elif name.startswith(("ret_", "ahb_", "scan_")) and not (box.yMin() == die.yMin() and notch[0] <= box.xMin() and box.xMax() <= notch[2]):
            fail(f"pin {name} is not on the south edge under the spine")
        elif name in ("clk", "rst_n") and not (box.yMax() == notch[1] and notch[0] < box.xMin() and box.xMax() < notch[2]):
            fail(f"pin {name} is not on the notch's south edge")

# Every partition pin must land on a track of its layer, in all four orientations.
if level == "icm_quadrant":
    for inst in macros:
        off_track = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
            grid = grids.get(layer.getName())
            if grid is None or layer.getDirection() != "HORIZONTAL":
                continue
            box = iterm.getBBox()
            origin, _, step = grid.getGridPatternY(0)
            if ((box.yMin() + box.yMax()) // 2 - origin) % step:
                off_track += 1
        if off_track:
            fail(f"{off_track} pins of {inst.getName()} ({inst.getOrient()}) are off the top's tracks")

# SUPPLY PINS
supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()}
wanted_supply = {"icm_slice": {"M6"}, "icm_quadrant": {"M9"}}.get(level)
if wanted_supply and not wanted_supply <= supply_layers:
    fail(f"supply pins are on {sorted(supply_layers)}, expected {sorted(wanted_supply)}")
top_layer = settings.get(f"MAX_ROUTING_LAYER_{level}")
limit = tech.findLayer(top_layer).getRoutingLevel() if top_layer else 0
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if bterm.getSigType() == "SIGNAL" and box.getTechLayer().getRoutingLevel() > limit:
                fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}, above {top_layer}")

# SCAN CHAINS
# Follow each chain from scan_in through SI and QN, across any buffers that
# repair put in, to its scan_out.
flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
if plain:
    fail(f"{len(plain)} flops have no scan, first {plain[0]}")
chains = int(settings.get("SCAN_CHAINS", "0"))
visited = set()
lengths = []


def next_stage(net):
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                return iterm.getInst()
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return bterm
        for iterm in current.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return None


for index in range(chains):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        fail(f"scan_in[{index}] is missing or unconnected")
        continue
    length = 0
    stage = next_stage(start.getNet())
    while isinstance(stage, odb.dbInst):
        if stage.getName() in visited:
            fail(f"chain {index} runs into {stage.getName()} a second time")
            break
        visited.add(stage.getName())
        length += 1
        stage = next_stage(stage.findITerm("QN").getNet())
    if stage is None:
        fail(f"chain {index} breaks after {length} flops")
    elif stage.getName() != f"scan_out[{index}]":
        fail(f"chain {index} ends at {stage.getName()}")
    lengths.append(length)
print(f"scan chains {lengths}, {len(flops)} scan flops")
if len(lengths) != 4:
    fail(f"{len(lengths)} chains, the target is 4")
if flops - visited:
    fail(f"{len(flops - visited)} scan flops are in no chain, first {sorted(flops - visited)[0]}")
if lengths and max(lengths) - min(lengths) > 1:
    fail(f"chain lengths {lengths} are not balanced")

# Scan enable reaches every scan flop and clock gate, through buffers if any.
enable = block.findBTerm("scan_en")
reached = set()
pending = [enable.getNet()] if enable is not None else []
seen = set()
while pending:
    net = pending.pop()
    if net is None or net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SE":
            reached.add(iterm.getInst().getName())
        elif iterm.isInputSignal() and master.startswith(("BUF", "HB")):
            pending.append(iterm.getInst().findITerm("Y").getNet())
gates = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")}
if (flops | gates) - reached:
    fail(f"{len((flops | gates) - reached)} scan flops or clock gates miss scan_en, first {sorted((flops | gates) - reached)[0]}")

if failures:
    print(f"floorplan check: FAIL, {len(failures)} findings")
    sys.exit(1)
print("floorplan check: PASS")
