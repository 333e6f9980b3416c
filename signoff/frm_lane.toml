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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after placement; the RTL declares the ports with outputs tied low"
