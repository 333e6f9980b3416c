include = ["signoff/frm_lane.limits.toml", "signoff/frm_lane.common.toml"]

# FROZEN LAYOUT
# The frozen flow's final layout. The release is this layout with the port ECO (signoff/frm_lane_eco.toml).
[files]
synth = "build/frm_lane/1_synth.v"
odb = "build/frm_lane/6_final.odb"
gds = "build/frm_lane/6_final.gds"
