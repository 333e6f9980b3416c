source flow/common.tcl
source flow/scan.tcl
load_stage 2_floorplan
read_flow_constraints "ideal clocks before placement"

# PORT BUFFERS
# Every port but the clocks gets a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# GLOBAL PLACEMENT
# A smaller step bound than the default 1.05: the lane diverged at the default (GPL-0307 near overflow 0.3).
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1 -max_phi_coef 1.03

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_strip $build/scan_chains.txt

estimate_parasitics -placement
report_design_area
save_stage 3_1_global_place
