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
lib = { slow = "build/frm_lane/views/frm_lane_slow.lib", typical = "build/frm_lane/views/frm_lane_typical.lib", fast = "build/frm_lane/views/frm_lane_fast.lib" }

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

# CLOCKS OUTSIDE THEIR LOCKED MODES
# Every clock port carries its clock in every mode, so the constraints create all of them. In the function
# modes CK_SCAN clocks nothing, and in shift mode CK_RING clocks nothing past the ring's scan select.
[[timing.clock]]
name = "CK_SCAN"
modes = ["FUNC800", "FUNC600"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
optional = true

[[timing.clock]]
name = "CK_RING"
modes = ["SCAN_SHIFT"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]
optional = true

# PORT BUDGETS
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
