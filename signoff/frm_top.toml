include = "signoff/frm_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/frm_top/1_synth.v"
odb = "build/frm_top/6_final.odb"
gds = "build/frm_top/6_final.gds"

[[mode]]
name = "FUNC800"
sdc = ["constraints/frm_top/FUNC800.sdc"]

[[mode]]
name = "FUNC600"
sdc = ["constraints/frm_top/FUNC600.sdc"]

[[mode]]
name = "SCAN_SHIFT"
sdc = ["constraints/frm_top/SCAN_SHIFT.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

[[macro]]
name = "frm_lane"
lef = "build/frm_lane/views/frm_lane.lef"
gds = "build/frm_lane/6_final.gds"
lib = { slow = "build/frm_lane/views/frm_lane_SS.lib", typical = "build/frm_lane/views/frm_lane_TT.lib", fast = "build/frm_lane/views/frm_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after placement; the RTL declares the ports with outputs tied low"
