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
