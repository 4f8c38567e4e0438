import json
import sys
import textwrap

changes, table = sys.argv[1:3]

removed, moved = [], []
for line in open(changes):
    kind, name = line.split()[:2]
    if kind == "removed":
        removed.append(name)
    elif kind == "moved":
        moved.append(name)
if not removed and not moved:
    sys.exit(f"{changes} lists no removed or moved cell: the patch cannot have run")


def names(items):
    # JSON strings are TOML basic strings: the backslashes of escaped names are escaped in turn.
    text = ", ".join(json.dumps(name) for name in sorted(set(items)))
    return "\n".join(textwrap.wrap(text, 116, initial_indent="  ", subsequent_indent="  ", break_on_hyphens=False))


with open(table, "w") as handle:
    handle.write(f"""# FROZEN LAYOUT
# Written by eco/scripts/frozen_table.py from the late change's eco_changes.txt, which make eco-route compares with
# this file. The change keeps ports, pins, outline and clock tree, and every cell that it does not touch in its place.
# It adds no flop, so the clock tree is compared whole.
[frozen]
start = "build/icm_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "{len(removed)} cells removed, the gates that fed only the changed cones, which the patch sweeps, and any buffer \
that repair takes out; {len(moved)} cells moved, frozen cells that repair resized and legalization shifted"
except = [
{names(removed + moved)}
]
""")
print(f"frozen table: {len(removed)} removed and {len(moved)} moved cells under except, written to {table}")
