import os
import re

import odb

build = os.environ["BUILD"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "3_pdn.odb"))
block = db.getChip().getBlock()


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"scan: no master {name}")
    return found


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"scan: port {name} is missing or unconnected")
    return bterm.getNet()


scan_enable = port_net("scan_en")

# SWAP FLOPS FOR SCAN TWINS
# DFFHQN and SDFH both drive the inverse of the sampled data on QN, so the
# nets move across pin for pin. DFFHQx4 drives Q, so its twin gets an inverter
# on D and its QN then carries the old Q. The twin has more pins, so swapMaster
# refuses it, and a new instance takes the old one's name instead.
swapped = {}
inverters = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQ(N?)x(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if match is None:
        continue
    inverted_output, drive, flavour = match.groups()
    twin = master(f"SDFHx{drive}_ASAP7_75t_{flavour}")
    name = inst.getName()
    data = inst.findITerm("D").getNet()
    clock = inst.findITerm("CLK").getNet()
    output = inst.findITerm("QN" if inverted_output else "Q").getNet()
    inst.rename(name + "_replaced")
    scan_flop = odb.dbInst_create(block, twin, name)
    if not inverted_output:
        inverter = odb.dbInst_create(block, master(f"INVx1_ASAP7_75t_{flavour}"), name + "_data_inverter")
        inverted = odb.dbNet_create(block, name + "_data_inverted")
        inverter.findITerm("A").connect(data)
        inverter.findITerm("Y").connect(inverted)
        data = inverted
        inverters += 1
    odb.dbInst_destroy(inst)
    scan_flop.findITerm("D").connect(data)
    scan_flop.findITerm("CLK").connect(clock)
    if output is not None:
        scan_flop.findITerm("QN").connect(output)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped[twin.getName()] = swapped.get(twin.getName(), 0) + 1

for name, count in sorted(swapped.items()):
    print(f"scan: {count} flops now {name}")
print(f"scan: {inverters} data inverters added")

left = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
if left:
    raise SystemExit(f"scan: {len(left)} storage cells have no scan twin, first {left[0]}")

odb.write_db(db, os.path.join(build, "4_scan.odb"))
