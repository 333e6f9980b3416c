include = "signoff/frm_lane.limits.toml"
design = "designs/frm_lane.json"
patience = 4

[files]
synth = "build/frm_lane/1_synth.v"
odb = "build/frm_lane/6_final.odb"
gds = "build/frm_lane/6_final.gds"

[[mode]]
name = "FUNC800"
sdc = ["constraints/frm_lane/FUNC800.sdc"]

[[mode]]
name = "FUNC600"
sdc = ["constraints/frm_lane/FUNC600.sdc"]

[[mode]]
name = "SCAN_SHIFT"
sdc = ["constraints/frm_lane/SCAN_SHIFT.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after placement; the RTL declares the ports with outputs tied low"

# SCAN_SHIFT LINE CLOCKS
# The line clocks still clock the lane clock muxes' enable flops in shift mode.
[[timing.clock]]
name = "CK_LF"
modes = ["SCAN_SHIFT"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "CK_LS"
modes = ["SCAN_SHIFT"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.0333]

# PORT BUDGETS
[[timing.port]]
name = "line_*"
modes = ["FUNC800", "FUNC600"]
input_pct = [0, 65]

[[timing.port]]
name = "map_apply"
modes = ["FUNC800", "FUNC600"]
input_pct = [0, 50]

[[timing.port]]
name = "wr_*"
modes = ["FUNC800", "FUNC600"]
output_ns = [0, 0.36]

[[timing.port]]
name = "ring_*"
modes = ["FUNC800", "FUNC600"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["SCAN_SHIFT"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["FUNC800", "FUNC600"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
