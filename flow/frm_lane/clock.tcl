source flow/clocks.tcl

# CLOCK TREE
# One tree below each select: ck_lane from the lane clock mux, the ring clock and the ring domain's
# clock gates. The mux's own nets get no tree, because buffers there would delay its enable flops
# against the gates that they switch.
set clock_nets [lmap net [clock_tree_nets {u_lane_clk_mux ck_lane u_ring_clk_sel ring_clk}] {$net getName}]

# LVT buffers, wires estimated on M5, where the clock is routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $clock_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none

# The tree builder leaves the mux's output NAND at the root buffer until the cells are legalized, so
# they are legalized before the buffer below is placed beside it.
detailed_placement

# MUX OUTPUT DRIVER
# The tree builder puts the root buffer at the sinks' centre, about 60 um from the mux, and u_out_nand
# drove that wire with its rise 23 ps slower than its fall at SS, which cut the high phase at the mux
# output. A buffer beside the mux drives the wire instead. Its input is like the NAND2 input that
# u_tm_nand drives (0.98 fF against the NAND2x1's), so the rise and fall delays of the two last NANDs
# cancel.
set mux_output_buffer BUFx4f_ASAP7_75t_L
set block [ord::get_db_block]
set output [[$block findInst "u_lane_clk_mux\\/u_out_nand"] findITerm Y]
insert_buffer -buffer_cell $mux_output_buffer -net [[$output getNet] getName] -location [iterm_centre $output] \
  -buffer_name ck_lane_select_buffer -net_name ck_lane_select
