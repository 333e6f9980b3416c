source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage
set ::clock_tree_built 1
read_mode $mode
estimate_parasitics -placement

# HOLD IN ANOTHER MODE
# Shift mode puts one scan clock on every tree, so paths between trees that only cross clock domains
# in function need hold there too.
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
save_stage $stage
