include = ["signoff/icm_quadrant_eco.limits.toml", "signoff/icm_quadrant.power.toml"]
design = "design_eco.json"

[vars]
views = "build/icm_slice_eco"

[files]
synth = "build/icm_quadrant_eco/1_synth.v"
odb = "build/icm_quadrant_eco/final.odb"
gds = "build/icm_quadrant_eco/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# FROZEN LAYOUT
# The late change is inside the partition, which the top holds as a black box, so the top's own database is re-timed
# against the ECO partition's views and kept as it is. make eco-top repairs it only if that timing shows a miss.
# The start is the frozen top's DEF. Without a repair the ECO top's database is that DEF read with the ECO partition's
# abstract, whose obstructions reach nearer the partition's edges than the frozen abstract's.
[frozen]
start = "build/icm_quadrant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]

# The re-time adds, moves and reroutes nothing in the top.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/icm_quadrant.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icm_quadrant.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after global placement"

[[macro]]
name = "icm_slice"
lef = "$views/icm_slice.lef"
gds = "$views/final.gds"
lib = { slow = "$views/icm_slice_slow.lib", typical = "$views/icm_slice_typical.lib", fast = "$views/icm_slice_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register block treats SEQ and NONSEQ transfers alike, and no writable register field reaches above bit 27"
