import os
import re
import shutil
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
shutil.copy(os.path.join(source, "4_scan.odb"), target)

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(source, "5_gpl.odb"))
block = db.getChip().getBlock()

# A macro turned on its side and a second one pulled off the north edge
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
macros[0].setPlacementStatus("PLACED")
macros[0].setOrient("R90")
macros[1].setPlacementStatus("PLACED")
box = macros[1].getBBox()
macros[1].setLocation(box.xMin(), box.yMin() - 2000)

# A descriptor pin moved to the east edge
die = block.getDieArea()
bterm = block.findBTerm("desc_data[5]")
pin = list(bterm.getBPins())[0]
box = list(pin.getBoxes())[0]
layer, length, low, high = box.getTechLayer(), box.xMax() - box.xMin(), box.yMin(), box.yMax()
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(bterm)
odb.dbBox_create(pin, layer, die.xMax() - length, low, die.xMax(), high)

# One chain cut open
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
flop.findITerm("SI").disconnect()

odb.write_db(db, os.path.join(target, "5_gpl.odb"))

# The routing limit raised above M6
with open("flow/config.mk") as handle:
    config = re.sub(r"MAX_ROUTING_LAYER_icm_slice = M6", "MAX_ROUTING_LAYER_icm_slice = M7", handle.read())
with open(os.path.join(target, "config.mk"), "w") as handle:
    handle.write(config)
