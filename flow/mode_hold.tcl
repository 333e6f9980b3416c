source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode $mode "placement estimates"
# scan_en is left free, because OpenSTA passes no clock through a clock gate whose test enable is held
# at 1, and the registers behind the ring domain's gates would go untimed here while sign-off times them.
unset_case_analysis [get_ports scan_en]

# HOLD IN ANOTHER MODE
# Shift mode puts one scan clock on every tree, so paths between trees that only cross clock domains
# in function need hold there too.
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
save_stage $stage
