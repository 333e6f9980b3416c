include = ["signoff/frm_lane.limits.toml", "signoff/frm_lane.common.toml"]
# The released partition keeps the design's name, so that its run is held to the frm_lane rows of the
# record and of signoff/pending.
name = "frm_lane"

# PORT ECO
# The ECO's final layout (eco/eco.mk) from the frozen flow's setup ECO database.
[files]
synth = "build/frm_lane/1_synth.v"
odb = "build/eco/build/frm_lane/6_final.odb"
gds = "build/eco/build/frm_lane/6_final.gds"

# The port ECO moves no driver of the partition, so only the fill differs from the start.
[frozen]
start = "build/frm_lane/5_2_eco_setup.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
reason = "the ECO adds fill and writes the views again; the partition's cells and wires stay as the frozen flow left them"

# HAND-OFF TEXT VIEWS
# The pattern picks the LEF, each mode's constraints and the pin order from the fresh copy,
# and leaves out the GDS, netlist, Liberty and SPEF beside them.
[[rebuilt]]
committed = "handoff/frm_lane/*"
built = "build/eco/build/handoff/frm_lane/frm_lane[._][lFSp]*"
