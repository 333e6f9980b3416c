source flow/common.tcl
load_stage 3_place
estimate_parasitics -placement
read_flow_constraints "ideal clocks and placement estimates"

# CLOCK TREE
source flow/$level/clock.tcl
estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints "the built tree and placement estimates"
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
save_stage 4_cts
