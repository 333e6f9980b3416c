kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "CK_RING"
modes = ["FUNC800", "FUNC600"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "CK_SCAN"
modes = ["SCAN_SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# OUTLINE
# The partition outline at 54% utilization of the frozen RTL's final cells (taps, clock tree and
# hold cells included): about 4,060 um2 of cells over a 7,520 um2 core, in a 2.5:1 outline of
# about 7,940 um2. The window is about half a point of utilization either side.
[[goal]]
figure = "die_area_um2"
min = 7850
max = 8050
