import os
import sys

import odb

# Bad inputs for the checks in tests/checks, written at run time as damaged
# copies of the flow's databases.
target = sys.argv[1] if len(sys.argv) > 1 else "build/checks/bad"
os.makedirs(target, exist_ok=True)


def read(path):
    if not os.path.exists(path):
        raise SystemExit(f"bad case: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# Every regular-threshold cell of the partition swapped for its SLVT twin.
db, block = read("build/icm_slice/6_dpl.odb")
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_R") and not name.startswith("TAPCELL"):
        twin = db.findMaster(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
if swapped == 0:
    raise SystemExit("bad case: no cell swapped to SLVT")
odb.write_db(db, os.path.join(target, "slice_all_slvt.odb"))
print(f"bad case: {swapped} partition cells swapped to SLVT")

# The partition floorplan with its core cut to the south half, about half the
# size that the cells need.
db, block = read("build/icm_slice/2_floorplan.odb")
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), (core.yMin() + core.yMax()) // 2))
odb.write_db(db, os.path.join(target, "slice_half_core.odb"))
print("bad case: partition core cut to its south half")

# The north partitions moved 6 um further north, which widens both channels to
# about 15.7 um.
db, block = read("build/icm_quadrant/6_dpl.odb")
shift = 6 * block.getDbUnitsPerMicron()
for name in ("u_slice_nw", "u_slice_ne"):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"bad case: no partition {name}")
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y + shift)
    inst.setPlacementStatus(status)
odb.write_db(db, os.path.join(target, "top_wide_channels.odb"))
print("bad case: north partitions moved 6 um north")
