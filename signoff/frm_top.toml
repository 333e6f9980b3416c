include = ["signoff/frm_top.limits.toml", "signoff/frm_top.common.toml"]

# FROZEN LAYOUT
# The frozen flow's final layout, with the partition views that its stages read. The release is this
# layout with the port ECO (signoff/frm_top_eco.toml).
[files]
synth = "build/frm_top/1_synth.v"
odb = "build/frm_top/6_final.odb"
gds = "build/frm_top/6_final.gds"

[[macro]]
name = "frm_lane"
lef = "build/frm_lane/views/frm_lane.lef"
gds = "build/frm_lane/6_final.gds"
lib = { slow = "build/frm_lane/views/frm_lane_slow.lib", typical = "build/frm_lane/views/frm_lane_typical.lib", fast = "build/frm_lane/views/frm_lane_fast.lib" }
