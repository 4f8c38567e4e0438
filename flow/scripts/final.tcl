read_db $::env(BUILD)/$::env(ROUTED_DB)

# FILL
# Every row is filled, decaps first, and the taps stay.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
