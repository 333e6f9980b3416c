# PORT ENVIRONMENT
# Views for the top are written without driving cells, which write_timing_model would add to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl

# LINE BUS
# The top's budget is 65% of the lane period at its own ports. Its port buffer and the 3 um
# to the partition edge take another 40 ps, so the partition's ports get that much more.
set line_ports [get_ports {line_data[*] line_valid line_fs}]
set line_arrival [at_mean_arrival $lane_clock]
set_input_delay {*}$line_arrival -max [expr {0.65 * $lane_period + 40}] $line_ports
set_input_delay {*}$line_arrival -min 0 $line_ports

# BUFFER WRITES
# At the top a write crosses the channel, passes about 150 ps of hold cells at SS and meets the
# macro's 55 ps setup. With up to 100 ps between the partition's and the top's lane trees,
# the top keeps 360 ps of every lane cycle.
set write_ports [get_ports {wr_data[*] wr_valid[*] wr_fs[*] wr_mfs[*] wr_lock[*] wr_mfas[*]}]
set write_arrival [at_mean_arrival $lane_clock]
set_output_delay {*}$write_arrival -max 360 $write_ports
set_output_delay {*}$write_arrival -min 0 $write_ports

# MAP APPLY
# The pulse leaves a top lane register and runs up the channel to all four partitions.
set apply_arrival [at_mean_arrival $lane_clock]
set_input_delay {*}$apply_arrival -max [expr {0.5 * $lane_period}] [get_ports map_apply]
set_input_delay {*}$apply_arrival -min 0 [get_ports map_apply]

# RING
# Half of the ring cycle outside each port, as at the top, so two partitions' halves and the
# wire between them fit one cycle.
set ring_arrival [at_mean_arrival CK_RING]
set_input_delay {*}$ring_arrival -max 2500 [get_ports {ring_in_data[*] ring_in_sop}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_data[*] ring_in_sop}]
set_output_delay {*}$ring_arrival -max 2500 [get_ports {ring_out_data[*] ring_out_sop}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_data[*] ring_out_sop}]

# SCAN PORTS
# In function the chains stand still, yet each chain's ports keep half a cycle outside on the clock
# of the tree that the chain runs on: chains 0 to 2 on the lane tree, chain 3 on the ring tree.
set lane_chain_arrival [at_mean_arrival $lane_clock]
set lane_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set lane_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$lane_chain_arrival -max [expr {0.5 * $lane_period}] $lane_chain_inputs
set_input_delay {*}$lane_chain_arrival -min 0 $lane_chain_inputs
set_output_delay {*}$lane_chain_arrival -max [expr {0.5 * $lane_period}] $lane_chain_outputs
set_output_delay {*}$lane_chain_arrival -min 0 $lane_chain_outputs

set ring_chain_arrival [at_mean_arrival CK_RING]
set_input_delay {*}$ring_chain_arrival -max 2500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_chain_arrival -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_chain_arrival -max 2500 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_chain_arrival -min 0 [get_ports {scan_out[3]}]

# ASYNCHRONOUS INPUTS
# rate_sel and the resets enter only synchronizers; their wire is bounded to one lane cycle.
set async_ports [get_ports {rate_sel rst_lane_n rst_ring_n}]
set_max_delay -ignore_clock_latency $lane_period -from $async_ports ;# asynchronous pins, bounded for the synchronizers
set_false_path -hold -from $async_ports ;# asynchronous pins have no hold relation
