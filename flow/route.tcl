source flow/common.tcl
load_stage 4_cts
set ::clock_tree_built 1

# GLOBAL ROUTE
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
read_flow_constraints "global routing estimates"

# REPAIR ON ROUTED ESTIMATES
# The extracted top read 20 to 30 ps worse than its global-route estimate on the odu_ready fan-out, and
# a repair after detailed routing lost port pins in the router, so setup is repaired here with margin.
global_route -start_incremental
repair_timing -setup -setup_margin 30 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_hold
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_route_drc.rpt -save_guide_updates
check_antennas
save_stage 5_route
