# FROZEN TOP WITH THE ECO PARTITION'S ABSTRACT
# The ECO partition's routes come nearer its edges than the frozen one's, so
# its abstract's obstructions differ (y 0.373 to 104.009 um against 0.445 to
# 103.811 um on M1 to M6 and the threshold-voltage layers). The top's database
# must hold the abstract of the partition that it contains, so it is read
# again from the frozen top's final DEF with the ECO partition's LEF in place
# of the frozen one. Placement, wires and the grid come from the DEF as they
# are.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/eco_frozen.def
write_db $::env(BUILD)/eco_base.odb
