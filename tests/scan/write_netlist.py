import sys

from openroad import Design, Tech

database, netlist, stubs = sys.argv[1:4]
modelled_blocks = {"fakeregfile_64x64"}

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    raise SystemExit(f"scan: {database} holds no block")

# Cells without signal pins (taps, fill, decap) have no model and do nothing in shift.
physical = set()
blocks = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]:
        physical.add(master.getName())
    elif master.isBlock() and master.getName() not in modelled_blocks:
        blocks[master.getName()] = master

design.evalTclString(f"write_verilog -remove_cells {{{' '.join(sorted(physical))}}} {netlist}")

# PORT STUBS FOR HARDENED BLOCKS
# A partition at the top is an abstract. Its own chains are simulated at its own
# level, so here it only needs its ports, with its outputs left floating.
with open(stubs, "w") as handle:
    for name, master in sorted(blocks.items()):
        buses = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            base, _, index = mterm.getName().replace("\\", "").partition("[")
            direction = "input" if mterm.getIoType() == "INPUT" else "output" if mterm.getIoType() == "OUTPUT" else "inout"
            bits = buses.setdefault(base, [direction, []])[1]
            if index:
                bits.append(int(index.rstrip("]")))
        handle.write(f"module {name} (\n")
        ports = []
        for base, (direction, bits) in sorted(buses.items()):
            width = f" [{max(bits)}:{min(bits)}]" if bits else ""
            ports.append(f"  {direction} wire{width} {base}")
        handle.write(",\n".join(ports) + "\n);\nendmodule\n")

print(f"scan: wrote {netlist} without {len(physical)} physical cell kinds, {len(blocks)} block stubs")
