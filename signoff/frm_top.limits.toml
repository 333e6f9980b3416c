kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0

[[timing.clock]]
name = "CK_LF"
modes = ["FUNC800", "FUNC600"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "CK_LS"
modes = ["FUNC800", "FUNC600"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "CK_CORE"
modes = ["FUNC800", "FUNC600"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "CK_RING"
modes = ["FUNC800", "FUNC600"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "CK_SCAN"
modes = ["SCAN_SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "line_*"
modes = ["FUNC800", "FUNC600"]
input_pct = [0, 65]

[[timing.port]]
name = "odu_*"
modes = ["FUNC800", "FUNC600"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ring_*"
modes = ["FUNC800", "FUNC600"]
input_pct = [0, 50]
output_pct = [0, 50]

[[goal]]
figure = "bench_odu_gbps"
min = 800
