# DESIGN
set design frm_lane
set design_json designs/frm_lane.json
set blackboxes {}
set blackbox_parameters {}
set synth_liberty {}
set main_mode FUNC800

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT.
set vt_list {LVT RVT SLVT}
set synth_period_ps 889
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN*}

# FLOORPLAN
# The margins hold the edge pins (M4, 0.19 um deep) east and west, and the M1 and M2 rails north and
# south; there is no ring, and the M5 and M6 straps end at the core's edge.
set core_margin_x 0.54
set core_margin_y 0.27
set target_utilization 0.54
set aspect_ratio 2.5
# Final cells and taps over synthesized cells in the routed lane (release-lane-signoff): 4,163 over
# 3,912 um2.
set final_growth 1.064
set top_signal_layer M6
set top_supply_layer M6
set tap_distance 25

# PLACEMENT
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.65
set place_layer_adjustment 0.25

# SCAN
# Each chain stays on one clock tree: three on the lane clock mux's tree, one on the ring select's.
set scan_chains {0 u_lane_clk_mux 1 u_lane_clk_mux 2 u_lane_clk_mux 3 u_ring_clk_sel}
set scan_strip 2.16

# CLOCK TREE AND REPAIR
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone, so the flow keeps a margin.
set hold_margin 10
set hold_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# MACROS
proc macro_lefs {} { return {} }
proc macro_liberty {corner} { return {} }
