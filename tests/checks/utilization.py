import argparse
import os
import re

import odb

TARGET_PCT = 54.0
# The core is a whole number of row pairs and site pairs, so the floorplan can
# only come near the target.
TOLERANCE_PCT = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", default="build/icm_slice/2_floorplan.odb")
parser.add_argument("--scanned", default="build/icm_slice/4_scan.odb")
parser.add_argument("--out", default="build/checks/utilization.txt")
args = parser.parse_args()
if os.path.exists(args.out):
    os.remove(args.out)


def stop(text):
    verdict = f"utilization: FAIL {text}"
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(verdict + "\n")
    raise SystemExit(verdict)


def read(path):
    if not os.path.exists(path):
        stop(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block.getName() != "icm_slice":
        stop(f"{path} holds {block.getName()}, not the partition")
    return db, block


def microns2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def areas(db, block, with_twins):
    dbu = block.getDbUnitsPerMicron()
    cells = macros = taps = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += microns2(master, dbu)
            continue
        if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms()):
            taps += microns2(master, dbu)
            continue
        # A plain flop is counted as the scan flop that replaces it. One with a
        # true Q also gets an inverter on D, because the scan flop drives QN.
        flop = re.fullmatch(r"DFFHQ(N?)x(\d)_ASAP7_75t_(\w+)", master.getName())
        if with_twins and flop:
            inverted_output, drive, flavour = flop.groups()
            twin = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavour}")
            if twin is None:
                stop(f"no scan twin for {master.getName()}")
            cells += microns2(twin, dbu)
            if not inverted_output:
                cells += microns2(db.findMaster(f"INVx1_ASAP7_75t_{flavour}"), dbu)
            flops += 1
            continue
        flops += master.getName().startswith("SDFH")
        cells += microns2(master, dbu)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        stop("the core area is empty")
    return cells, macros, taps, flops, core_area


lines = []
floorplan_db, floorplan_block = read(args.floorplan)
cells, macros, taps, flops, core_area = areas(floorplan_db, floorplan_block, True)
utilization = 100.0 * (cells + macros) / core_area
lines.append(f"floorplan {args.floorplan}")
lines.append(f"  standard cells with scan flops {cells:10.1f} um2 ({flops} flops)")
lines.append(f"  macros                         {macros:10.1f} um2")
lines.append(f"  core                           {core_area:10.1f} um2")
lines.append(f"  taps (not counted)             {taps:10.1f} um2")
lines.append(f"  starting utilization           {utilization:10.2f} %")
failures = []
if abs(utilization - TARGET_PCT) > TOLERANCE_PCT:
    failures.append(f"starting utilization {utilization:.2f}% is not within {TOLERANCE_PCT} point of {TARGET_PCT:.0f}%")

# The scan stage must swap in exactly what was counted above.
if args.scanned:
    scanned_db, scanned_block = read(args.scanned)
    scanned_cells, scanned_macros, _, scanned_flops, scanned_core = areas(scanned_db, scanned_block, False)
    scanned_utilization = 100.0 * (scanned_cells + scanned_macros) / scanned_core
    lines.append(f"after scan {args.scanned}: {scanned_utilization:.2f} % ({scanned_flops} scan flops)")
    if abs(scanned_utilization - utilization) > 0.05 or scanned_core != core_area:
        failures.append(f"the scanned database gives {scanned_utilization:.2f}% against {utilization:.2f}% counted at the floorplan")

for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append(f"utilization: {'FAIL' if failures else 'PASS'} icm_slice starting {utilization:.2f}% "
             f"(target {TARGET_PCT:.0f}% +- {TOLERANCE_PCT})")
os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    raise SystemExit(1)
