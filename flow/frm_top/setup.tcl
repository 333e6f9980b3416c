# DESIGN
set design frm_top
set design_json design.json
set blackboxes {frm_lane}
set blackbox_parameters {SRC_WINDOW}
set synth_liberty [list $platform/lib/NLDM/fakeregfile_64x64.lib]
set main_mode FUNC800

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT.
set vt_list {LVT RVT SLVT}
set synth_period_ps 889
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN*}

# FLOORPLAN
set core_margin 1.08
set line_strip 3.0
set partition_gap 5.0
set channel_width 12.0
set macro_halo 1.0
set read_width 26.0
set top_signal_layer M7
set top_supply_layer M9
set tap_distance 25

# PLACEMENT
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.60
set place_layer_adjustment 0.25

# SCAN
# Each chain stays on one clock tree: two on the core select's, one on the lane clock mux's and one on
# the ring select's. Chains 0 to 15 are the partitions' own.
set scan_chains {16 u_core_clk_sel 17 u_core_clk_sel 18 u_lane_clk_mux 19 u_ring_clk_sel}
set scan_strip 2.16

# CLOCK TREE AND REPAIR
set trunk_buffer BUFx12_ASAP7_75t_L
set line_trunk_inverter INVx6_ASAP7_75t_L
# The inverter at the port is one size smaller, which balances the port driver's distortion and the
# sharper edge that it sees at SS (runs/pulse_attempts.rst).
set line_trunk_first_inverter INVx5_ASAP7_75t_L
# Its input (0.98 fF) is like that of the NAND2x1 before it in the lane clock mux.
set mux_output_buffer BUFx4f_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
# Every partition clock pin of the ring and scan trunks gets this driver beside it.
set partition_pin_driver BUFx4_ASAP7_75t_L
# Delay cells for the finer level steps, 4 to 13 ps each at FF.
set level_cells [concat {*}[lmap size {2 3 4 6f} {lmap vt {SL L R} {string cat BUFx $size _ASAP7_75t_ $vt}}]]
set write_clock_buffer BUFx12_ASAP7_75t_L
# Hold cells for the register files' write inputs and their delay at FF, light load.
set hold_cell HB4xp67_ASAP7_75t_SL
set hold_cell_delay 30.0
# The top's hold is read against the partitions' views, which flat timing may read a few ps apart.
set hold_margin 20
# The line inputs take 5 ps, the gap that the view comparison allows between the views and flat timing.
# Each hold cell on them costs about twice its FF delay in SS setup, and with the port reference on the
# session's own parasitics the full margin left their FUNC800 setup 7 to 17 ps short (line-window-1).
set port_hold_margins [dict create {line_data[*] line_valid[*] line_fs[*]} 5]
set hold_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# MACROS
# The partitions come from the lane's own run; the register files from the platform.
proc macro_lefs {} {
  global platform
  list $platform/lef/fakeregfile_64x64.lef build/frm_lane/views/frm_lane.lef
}
proc macro_liberty {corner} {
  global platform
  list $platform/lib/NLDM/fakeregfile_64x64.lib build/frm_lane/views/frm_lane_$corner.lib
}
