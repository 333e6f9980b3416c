source flow/common.tcl
load_stage 5_route
set ::clock_tree_built 1
read_flow_constraints

# ECO
# The level's own change script works on the routed database and routes what it changes.
source flow/$level/eco.tcl

save_stage 5_1_eco
