source flow/common.tcl
load_stage 5_1_eco
set ::clock_tree_built 1

# EXTRACTED PARASITICS
file mkdir $build/reports
exec -ignorestderr env LEVEL=$level STAGE=5_1_eco openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
  -exit flow/extract.tcl > $build/logs/5_1_eco_func600_extract.log
read_extracted 5_1_eco
read_mode FUNC600 "extracted parasitics of 5_1_eco"

# HOLD IN FUNC600
# The other hold repairs read FUNC800 and shift. In FUNC600 the partitions' flops sit further before the
# top's lane flops on CK_LS, so the line inputs' budgets start earlier against the block's mean, and one
# line input missed hold at FF by 0.6 ps (top-signoff-14). Hold is repaired in FUNC600 too, to 5 ps, the
# most that the partitions' views read hold above flat: the line inputs' FUNC800 setup at SS, which this
# session does not see, has no room for the full margin.
set hold_margin 5
set eco_spef $build/reports/5_1_eco.spef
set eco_edits repair_hold
source flow/eco_repair.tcl

save_stage 5_1_eco
