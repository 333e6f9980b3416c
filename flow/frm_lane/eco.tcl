# SETUP BY THRESHOLD
# After routing a few line inputs miss setup by a few ps behind their hold cells. What SLVT on the
# failing paths leaves goes to the repair below.
speed_up_failing_paths 8.0 15.0 4

# REPAIR WITH INCREMENTAL ROUTING
set eco_setup_margin 10
source flow/eco_repair.tcl
