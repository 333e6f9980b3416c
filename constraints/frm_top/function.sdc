# PORT ENVIRONMENT
# Timing views of the top are written without driving cells, which write_timing_model would add to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
source constraints/frm_top/reference.sdc

# LINE BUS
# The FEC decoder's last stage and the route across the die take 65% of the lane period.
set line_ports [get_ports {line_data[*] line_valid[*] line_fs[*]}]
set line_arrival [at_mean_arrival $lane_clock]
lassign [port_window $lane_clock input] early late
set_input_delay {*}$line_arrival -max [expr {0.65 * $lane_period + $late}] $line_ports
set_input_delay {*}$line_arrival -min $early $line_ports

# ODU PORT
set odu_outputs [get_ports {odu_data[*] odu_valid odu_fs[*] odu_mfs[*]}]
set odu_arrival [at_mean_arrival CK_CORE]
lassign [port_window CK_CORE output] early late
set_output_delay {*}$odu_arrival -max [expr {450 - $early}] $odu_outputs
set_output_delay {*}$odu_arrival -min [expr {-$late}] $odu_outputs
lassign [port_window CK_CORE input] early late
set_input_delay {*}$odu_arrival -max [expr {450 + $late}] [get_ports odu_ready]
set_input_delay {*}$odu_arrival -min $early [get_ports odu_ready]

# RING
set ring_arrival [at_mean_arrival CK_RING]
lassign [port_window CK_RING input] early late
set_input_delay {*}$ring_arrival -max [expr {2500 + $late}] [get_ports {ring_in_data[*] ring_in_sop}]
set_input_delay {*}$ring_arrival -min $early [get_ports {ring_in_data[*] ring_in_sop}]
lassign [port_window CK_RING output] early late
set_output_delay {*}$ring_arrival -max [expr {2500 - $early}] [get_ports {ring_out_data[*] ring_out_sop}]
set_output_delay {*}$ring_arrival -min [expr {-$late}] [get_ports {ring_out_data[*] ring_out_sop}]

# SCAN PORTS
# In function the chains stand still, yet each chain's ports keep half a cycle outside on the clock
# of the tree that the chain runs on. In each partition chains 0 to 2 run on its lane tree and chain 3
# on its ring tree; of the top's own chains, 16 and 17 run on the core tree, 18 on the lane tree and
# 19 on the ring tree.
set lane_chains {0 1 2 4 5 6 8 9 10 12 13 14 18}
set ring_chains {3 7 11 15 19}
set core_chains {16 17}
foreach {clock period chains} [list $lane_clock $lane_period $lane_chains CK_RING 5000 $ring_chains CK_CORE 1000 $core_chains] {
  set chain_arrival [at_mean_arrival $clock]
  lassign [port_window $clock input] early late
  set chain_inputs [get_ports [lmap bit $chains {string cat scan_in\[$bit\]}]]
  set chain_outputs [get_ports [lmap bit $chains {string cat scan_out\[$bit\]}]]
  set_input_delay {*}$chain_arrival -max [expr {0.5 * $period + $late}] $chain_inputs
  set_input_delay {*}$chain_arrival -min $early $chain_inputs
  lassign [port_window $clock output] early late
  set_output_delay {*}$chain_arrival -max [expr {0.5 * $period - $early}] $chain_outputs
  set_output_delay {*}$chain_arrival -min [expr {-$late}] $chain_outputs
}

# ASYNCHRONOUS INPUTS
# The resets enter only reset synchronizers, here and in the partitions; their wire is bounded to one lane cycle.
set async_ports [get_ports {rst_lane_n rst_core_n rst_ring_n}]
set_max_delay -ignore_clock_latency $lane_period -from $async_ports ;# asynchronous pins, bounded for the synchronizers
set_false_path -hold -from $async_ports ;# asynchronous pins have no hold relation
