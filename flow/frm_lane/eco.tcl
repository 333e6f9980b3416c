# SETUP BY THRESHOLD
# After routing a few line inputs miss setup by a few ps behind their hold cells. What SLVT on the
# failing paths leaves goes to the repair below.
speed_up_failing_paths 8.0 15.0 4

# REPAIR WITH INCREMENTAL ROUTING
set eco_spef $build/reports/5_route.spef
set eco_edits {
  repair_design -slew_margin 40 -cap_margin 20
  repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  repair_hold
}
source flow/eco_repair.tcl
