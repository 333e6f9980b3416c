source flow/common.tcl
source flow/pins.tcl
source flow/scan.tcl

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $design
set_parasitic_estimates

# SCAN FLOPS
# The flops are swapped first, so the die is sized for the scan netlist.
swap_scan_flops

# FLOORPLAN
source flow/$level/floorplan.tcl

# POWER GRID
source flow/$level/pdn.tcl

report_design_area
save_stage 2_floorplan
