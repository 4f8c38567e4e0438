include = ["signoff/icm_slice_eco.limits.toml", "signoff/icm_slice_eco.frozen.toml"]
design = "designs/icm_slice_eco.json"

[files]
synth = "build/icm_slice_eco/1_synth.v"
odb = "build/icm_slice_eco/final.odb"
gds = "build/icm_slice_eco/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# WHAT THE CHANGE MAY TOUCH
# The [frozen] table (signoff/icm_slice_eco.frozen.toml, written by eco/scripts/frozen_table.py) keeps ports, pins,
# pin order, outline, clock tree and the place of every cell that the change does not remove or resize. These goals
# bound the rest. Cells added: the patched logic's 5,096 cells and its repair and hold buffers; the check loop's 50 ps
# of setup slack did not carry the patch unsized, so repair adds some 700 cells. Cells moved: only resized cells may
# shift, since every other cell is locked while the placer runs. Nets rerouted: every signal net is routed again from
# new global routes (ECO_REROUTE all in eco/physical.mk), because routing only the changed nets among the frozen wires
# had reached 70% of the router's first pass in 45 minutes with 11,873 violations. That goal is therefore loose: it
# says only that at least 6,554 of the partition's 46,554 nets keep the wires they had.
[[goal]]
figure = "cells_added"
max = 6500

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 40000

[[mode]]
name = "func"
sdc = ["constraints/icm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icm_slice.sdc"]

# PORT BUDGETS
# Derived from the top's in the plan (Port budgets): buffered ports get the top's budget plus 100 ps, ports that meet
# a top register 700 ps in and 800 ps out.
[[timing.port]]
name = ["desc_*", "grant_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["ret_valid", "ret_data", "rst_n", "cfg_enable", "cfg_req_*"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["ret_ready", "cfg_rsp_*", "ecc_*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.725]
output_ns = [0.0, 0.725]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after global placement"
