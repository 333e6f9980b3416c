design = "designs/frm_lane.json"
patience = 4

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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
gated_by = ["u_lane_clk_mux.u_lf_sync1", "u_lane_clk_mux.u_ls_sync1"]
reason = "rate_sel is static in traffic; each side of the lane clock mux samples it in two flops, gated by the other side's enable so that both outputs are never on, and u_rate_sync brings it into the lane domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.committed_toggle", "u_ring.event_ack", "u_ring.event_toggle", "u_slice_a.fifo_in_frame", "u_slice_a.mf_lock", "u_slice_b.fifo_in_frame", "u_slice_b.mf_lock"]
reason = "single-bit toggles and status levels between the lane and ring domains, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n", "rst_ring_n"]
reason = "asynchronous reset pins, each taken into every domain by its own two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["committed_map_a", "committed_map_b", "fas_position_a", "fas_position_b"]
reason = "held lane-domain words; the ring copies them through a clock gate enabled by the synchronized committed-map toggle or the synchronized in-frame rise, while they stay stable"

[[crossing]]
scheme = "other"
from = ["staged_map_a", "staged_map_b"]
to = ["committed_map_a", "committed_map_b"]
reason = "the staged maps are ring-domain registers loaded into the committed maps on map_apply; the top's ring node refuses every staged-map write while an apply is pending, and software waits for each write's response before it requests an apply, so the staged maps are stable for many lane cycles around map_apply (checked by the testbench's map_change run)"

# EXTRA BENCH
# The slice status registers at the partition's ports with one slice in frame and the other out.
# The top-level bench is locked, so these runs stand in a bench of their own (doc/verification.rst,
# Extra benches).
[[extra_bench]]
top = "frm_lane_extra_tb"
files = ["tests/frm_extra_pkg.sv", "tests/frm_lane_extra_tb.sv"]
plusargs = ["+test=slice_a_only", "+test=loss_a"]
