source flow/common.tcl
load_stage 3_1_global_place
estimate_parasitics -placement
read_flow_constraints "ideal clocks and placement estimates"

# ELECTRICAL REPAIR
repair_design
report_design_area

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_place
