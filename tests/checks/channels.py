import argparse
import itertools
import os

import odb

LIMIT_UM = 10.0
PARTITIONS = ("u_slice_sw", "u_slice_nw", "u_slice_se", "u_slice_ne")

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/icm_quadrant/6_dpl.odb")
parser.add_argument("--out", default="build/checks/channels.txt")
args = parser.parse_args()
if os.path.exists(args.out):
    os.remove(args.out)


def stop(text):
    verdict = f"channels: FAIL {text}"
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(verdict + "\n")
    raise SystemExit(verdict)

if not os.path.exists(args.top):
    stop(f"{args.top} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, args.top)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

boxes = {}
for name in PARTITIONS:
    inst = block.findInst(name)
    if inst is None or not inst.isPlaced():
        stop(f"partition {name} is missing or not placed in {args.top}")
    box = inst.getBBox()
    boxes[name] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())

# A channel lies between two partitions stacked one above the other on the same
# side. Partitions side by side face each other across the spine, which holds
# the top's logic and is reported only.
lines = [f"{name} ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) to ({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um"
         for name, box in boxes.items()]
failures = []
channels = []
for first, second in itertools.combinations(PARTITIONS, 2):
    a, b = boxes[first], boxes[second]
    x_overlap = min(a[2], b[2]) - max(a[0], b[0])
    y_overlap = min(a[3], b[3]) - max(a[1], b[1])
    if x_overlap > 0 and y_overlap > 0:
        failures.append(f"{first} and {second} overlap")
        continue
    if x_overlap > 0:
        width = (max(a[1], b[1]) - min(a[3], b[3])) / dbu
        channels.append(width)
        verdict = "PASS" if width <= LIMIT_UM else "FAIL"
        if verdict == "FAIL":
            failures.append(f"channel between {first} and {second} is {width:.3f} um wide")
        lines.append(f"channel {first} - {second}: {width:.3f} um (limit {LIMIT_UM:.0f} um) {verdict}")
    elif y_overlap > 0:
        lines.append(f"spine {first} - {second}: {(max(a[0], b[0]) - min(a[2], b[2])) / dbu:.3f} um (not a channel)")

if len(channels) != 2:
    failures.append(f"found {len(channels)} channels, the floorplan has one on each side of the spine")
for failure in failures:
    lines.append(f"FAIL {failure}")
widest = f"widest {max(channels):.3f} um" if channels else "no channel"
lines.append(f"channels: {'FAIL' if failures else 'PASS'} {len(channels)} channels, {widest} (limit {LIMIT_UM:.0f} um)")
os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    raise SystemExit(1)
