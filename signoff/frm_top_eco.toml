include = ["signoff/frm_top.limits.toml", "signoff/frm_top.common.toml"]
# The released top keeps the design's name, so that its run is held to the frm_top rows of the record
# and of signoff/pending.
name = "frm_top"

# PORT ECO
# The ECO's final layout (eco/eco.mk) from the frozen flow's setup ECO database, with the partition's
# views that the ECO writes.
[files]
synth = "build/frm_top/1_synth.v"
odb = "build/eco/build/frm_top/6_final.odb"
gds = "build/eco/build/frm_top/6_final.gds"

[[macro]]
name = "frm_lane"
lef = "build/eco/build/frm_lane/views/frm_lane.lef"
gds = "build/eco/build/frm_lane/6_final.gds"
lib = { slow = "build/eco/build/frm_lane/views/frm_lane_slow.lib", typical = "build/eco/build/frm_lane/views/frm_lane_typical.lib", fast = "build/eco/build/frm_lane/views/frm_lane_fast.lib" }

# The port ECO moves the drivers of scan_out[5], [7] and [8] beside their pins and routes their nets
# again. Everything else but the fill stays as the frozen flow left it.
[frozen]
start = "build/frm_top/5_2_eco_setup.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
except = ["output2123", "output2125", "output2126", "scan_out[5]", "scan_out[7]", "scan_out[8]", "net3102", "net3104", "net3631"]
reason = "the port ECO moves the three output drivers whose port wires were over 3 ps at SS, and routes their input and output nets again"

# HAND-OFF TEXT VIEWS
# The pattern picks each mode's constraints and the pin order from the fresh copy,
# and leaves out the LEF, GDS, netlist, Liberty and SPEF beside them.
[[rebuilt]]
committed = "handoff/frm_top/*"
built = "build/eco/build/handoff/frm_top/frm_top_[FSp]*"
