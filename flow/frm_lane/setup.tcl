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
set core_margin 1.08
set target_utilization 0.54
set aspect_ratio 2.5
set top_signal_layer M6
set top_supply_layer M6
set tap_distance 25

# PLACEMENT
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.65
set place_layer_adjustment 0.25

# CLOCK TREE AND REPAIR
# Flat timing reads hold inside a block a few ps worse than the block alone, so the flow keeps a margin.
set hold_margin 10

# MACROS
proc macro_lefs {} { return {} }
proc macro_liberty {corner} { return {} }
