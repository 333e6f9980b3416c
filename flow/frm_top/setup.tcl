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

# CLOCK TREE AND REPAIR
# Flat timing reads hold inside a block a few ps worse than the block alone, so the flow keeps a margin.
set hold_margin 10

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
