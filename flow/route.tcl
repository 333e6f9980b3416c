source flow/common.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_flow_constraints

# GLOBAL ROUTE
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing

# HOLD REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_route_drc.rpt -save_guide_updates
check_antennas
save_stage 5_route
