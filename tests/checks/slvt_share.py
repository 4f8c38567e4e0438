import argparse
import os
import re

import odb

LIMIT_PCT = 35.0
PARTITIONS_AT_TOP = 4

parser = argparse.ArgumentParser()
parser.add_argument("--slice", default="build/icm_slice/6_dpl.odb")
parser.add_argument("--top", default="build/icm_quadrant/6_dpl.odb")
parser.add_argument("--out", default="build/checks/slvt_share.txt")
args = parser.parse_args()
if os.path.exists(args.out):
    os.remove(args.out)


def stop(text):
    verdict = f"slvt share: FAIL {text}"
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(verdict + "\n")
    raise SystemExit(verdict)


def count(path):
    if not os.path.exists(path):
        stop(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    flavours = {"R": 0, "L": 0, "SL": 0}
    blocks = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks += 1
            continue
        # Taps and other cells without signal pins carry no logic.
        if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms()):
            continue
        match = re.fullmatch(r".+_ASAP7_75t_(R|L|SL)", master.getName())
        if match is None:
            stop(f"cannot tell the threshold flavour of {master.getName()}")
        flavours[match.group(1)] += 1
    return block.getName(), flavours, blocks


slice_name, slice_cells, _ = count(args.slice)
top_name, top_cells, partitions = count(args.top)
if slice_name != "icm_slice" or top_name != "icm_quadrant":
    stop(f"expected icm_slice and icm_quadrant, read {slice_name} and {top_name}")
if partitions != PARTITIONS_AT_TOP:
    stop(f"the top holds {partitions} partitions, expected {PARTITIONS_AT_TOP}")
all_cells = {flavour: top_cells[flavour] + PARTITIONS_AT_TOP * slice_cells[flavour] for flavour in top_cells}

lines = [f"{'level':<28} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}  verdict"]
failures = []
shares = []
for label, cells in ((f"icm_slice ({os.path.basename(args.slice)})", slice_cells),
                     (f"icm_quadrant own ({os.path.basename(args.top)})", top_cells),
                     (f"all levels (top + {PARTITIONS_AT_TOP} x slice)", all_cells)):
    total = sum(cells.values())
    if total == 0:
        stop(f"{label} has no cells")
    share = 100.0 * cells["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    if verdict == "FAIL":
        failures.append(label)
    shares.append(f"{label.split(' (')[0]} {share:.1f}%")
    lines.append(f"{label:<28} {total:>8} {cells['R']:>8} {cells['L']:>8} {cells['SL']:>8} {share:>7.1f}  {verdict}")

summary = f"slvt share: {'FAIL' if failures else 'PASS'} {', '.join(shares)} (limit {LIMIT_PCT:.0f}% of cells)"
lines.append(summary)
os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    raise SystemExit(1)
