design = "design.json"
patience = 6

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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["apply_done", "apply_request", "arm", "enable", "released", "read_gray", "g_slice[*].u_wr_ctrl.align_flag", "g_slice[*].u_wr_ctrl.overflow", "g_slice[*].u_wr_ctrl.write_gray"]
reason = "single-bit levels and Gray-coded buffer pointers between the lane, core and ring domains, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_lock"]
to = ["u_release.u_lock_sync.meta", "u_top_ring.u_lock_sync.meta"]
reason = "each slice's lock level, taken into the core and ring domains by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["target"]
to = ["u_top_ring.u_target_sync.meta"]
reason = "the target MFAS changes only when the arm rises, long before the ring can read it, so a per-bit synchronizer returns a whole value"

[[crossing]]
scheme = "qualified"
from = ["target"]
to = ["u_release.mfas_count"]
reason = "the target is held from the arm to the release; the core domain loads it when the synchronized align flags start the release"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_lane_clk_mux.u_lf_sync0", "u_lane_clk_mux.u_ls_sync0"]
gated_by = ["u_lane_clk_mux.u_lf_sync1", "u_lane_clk_mux.u_ls_sync1"]
reason = "rate_sel is static in traffic; each side of the top's lane clock mux samples it in two flops, gated by the other side's enable"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane_n", "rst_ring_n"]
to = ["u_core_rst_sync.meta", "u_lane_rst_sync.meta", "u_ring_lane_rst_sync.meta", "u_lane_ring_rst_sync.meta", "u_ring_rst_sync.meta"]
reason = "asynchronous reset pins, each taken into every top domain by its own two-flop reset synchronizer"

# The partitions' timing views carry arcs from all three of their clock pins, since the lane clock mux
# and the ring select inside are live in a view, so every path to or from a partition reads as a crossing.
# In each mode one clock passes each mux by case analysis, and these paths are timed as synchronous.
[[crossing]]
scheme = "other"
from = ["u_lane*.wr_data", "u_lane*.wr_valid", "u_lane*.wr_fs", "u_lane*.wr_mfas", "u_lane*.wr_lock", "map_apply", "chain_data", "u_top_ring.ring_out_sop"]
reason = "partition write ports, map_apply and the ring into u_lane3 are synchronous to the lane clock or the ring clock on both sides; the setup and hold checks and flat timing cover them"

[[crossing]]
scheme = "other"
from = ["rate_sel", "rst_lane_n", "rst_ring_n"]
to = ["u_lane*.rate_sel", "u_lane*.rst_lane_n", "u_lane*.rst_ring_n"]
reason = "asynchronous pins passed to the partitions, which synchronize them inside; the partition's own sign-off run checks those synchronizers"

# EXTRA BENCH
# The target two ahead of the most advanced slice while slice 0 is a frame behind, and the slice
# status registers with one slice of a lane in frame and the other out. The top-level bench is
# locked, so these runs stand in a bench of their own (doc/verification.rst, Extra benches).
[[extra_bench]]
top = "frm_top_extra_tb"
files = ["tests/frm_extra_pkg.sv", "tests/frm_top_extra_tb.sv"]
plusargs = ["+test=arm_skew", "+test=status_split"]
