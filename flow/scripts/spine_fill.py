# Fill of the top's spine: the standard cells whose centre lies between the west
# and the east partitions, against the area of the rows there (the notch has no
# rows). Fill, decap and tap cells are left out. Prints one line; fails if the
# database has not four partitions or the spine has no row.
#   openroad -python -exit flow/scripts/spine_fill.py build/icm_quadrant/final.odb
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
parts = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(parts) != 4:
    raise SystemExit(f"spine fill: FAIL, {len(parts)} partitions in {sys.argv[1]}")
middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
west = max(box.xMax() for box in parts if box.xMin() < middle)
east = min(box.xMin() for box in parts if box.xMin() > middle)
area = 0.0
cells = hold = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or any(word in name for word in ("FILL", "DECAP", "TAPCELL")):
        continue
    box = inst.getBBox()
    if west <= (box.xMin() + box.xMax()) / 2 < east:
        area += master.getWidth() * master.getHeight() / dbu / dbu
        cells += 1
        hold += inst.getName().startswith("hold")
rows = 0.0
for row in block.getRows():
    box = row.getBBox()
    low, high = max(box.xMin(), west), min(box.xMax(), east)
    if high > low:
        rows += (high - low) * (box.yMax() - box.yMin()) / dbu / dbu
if rows == 0:
    raise SystemExit("spine fill: FAIL, no row in the spine")
print(f"spine fill: x {west / dbu:.3f} to {east / dbu:.3f} um, {cells} cells ({hold} hold buffers), "
      f"{area:.1f} um2 of {rows:.1f} um2 of rows, {100 * area / rows:.1f}%")
