source flow/common.tcl
load_stage 5_1_eco
set ::clock_tree_built 1

# EXTRACTED PARASITICS
file mkdir $build/reports
exec -ignorestderr env LEVEL=$level STAGE=5_1_eco openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
  -exit flow/extract.tcl > $build/logs/5_1_eco_shift_extract.log
read_extracted 5_1_eco
read_mode SCAN_SHIFT "extracted parasitics of 5_1_eco"
# scan_en is left free, because OpenSTA passes no clock through a clock gate whose test enable is held
# at 1, and the registers behind the ring domain's gates would go untimed here while sign-off times them.
unset_case_analysis [get_ports scan_en]

# HOLD IN SHIFT MODE
# Routing and the first ECO session repair the main mode only. Shift-mode hold was repaired before
# routing and can slip by a few ps in the router, so it is repaired again on the extracted layout.
set eco_spef $build/reports/5_1_eco.spef
set eco_edits repair_hold
source flow/eco_repair.tcl

save_stage 5_1_eco
