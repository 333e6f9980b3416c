# CLOCKS
# CK_SCAN reaches every scan flop through the clock selects. The line clocks keep running and
# clock only the lane clock muxes' own enable flops.
create_clock -name CK_SCAN -period 10000 [get_ports ck_scan]
create_clock -name CK_LF -period 888.9 [get_ports ck_lf]
create_clock -name CK_LS -period 1111.1 [get_ports ck_ls]
create_clock -name CK_RING -period 5000 [get_ports ck_ring]

# TEST CONTROLS
# Shift: the clock selects pass CK_SCAN and the scan flops take SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PARTITION CLOCK PINS
# The line clocks and CK_RING stop at the partitions' pins: inside them only the muxes' enable flops
# take a line clock in this mode, and the partitions' views would otherwise time scan paths against them.
set_sense -type clock -stop_propagation -clocks [get_clocks {CK_LF CK_LS CK_RING}] \
  [get_pins {u_lane*/ck_lf u_lane*/ck_ls u_lane*/ck_ring}]

source constraints/frm_top/clocks.sdc

# PORT ENVIRONMENT
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
source constraints/frm_top/reference.sdc

# PORTS AGAINST THE SCAN CLOCK
# Every flop is on CK_SCAN, so the functional ports are timed against it with half a cycle outside.
set scan_arrival [at_mean_arrival CK_SCAN]
set shift_inputs [get_ports {line_data[*] line_valid[*] line_fs[*] odu_ready ring_in_data[*] ring_in_sop scan_in[*]}]
set shift_outputs [get_ports {odu_data[*] odu_valid odu_fs[*] odu_mfs[*] ring_out_data[*] ring_out_sop scan_out[*]}]
lassign [port_window CK_SCAN input] early late
set_input_delay {*}$scan_arrival -max [expr {5000 + $late}] $shift_inputs
set_input_delay {*}$scan_arrival -min $early $shift_inputs
lassign [port_window CK_SCAN output] early late
set_output_delay {*}$scan_arrival -max [expr {5000 - $early}] $shift_outputs
set_output_delay {*}$scan_arrival -min [expr {-$late}] $shift_outputs

# ASYNCHRONOUS INPUTS
set async_ports [get_ports {rst_lane_n rst_core_n rst_ring_n}]
set_max_delay -ignore_clock_latency 888.9 -from $async_ports ;# asynchronous pins, bounded for the synchronizers
set_false_path -hold -from $async_ports ;# asynchronous pins have no hold relation
