View parasitics: each view session reads its SPEF again once the view's port loads and edges are set.

diff --git a/flow/abstract.tcl b/flow/abstract.tcl
index 595a356..3e28b52 100644
--- a/flow/abstract.tcl
+++ b/flow/abstract.tcl
@@ -36,6 +36,16 @@ set_port_transitions $corner
 # 10 fF of the main mode made every clock-to-output arc 7 to 17 ps late, run libcheck-2).
 set_load 0 [all_outputs]
 
+# The constraints put their output load on every output and run timing queries while they are read,
+# which reduces the output nets' parasitics with that load, and set_load does not reach a net once it
+# is reduced. So the parasitics are read again here, with the view's loads and edges in place, and
+# every model below is timed on nets reduced at no port load.
+if {$routed} {
+  read_spef $views/${design}_$corner.spef
+} else {
+  estimate_parasitics -placement
+}
+
 # Every mode in one view: both line clocks pass the lane clock mux and the scan clock passes the
 # clock selects, so the view has arcs from ck_lf, ck_ls, ck_ring and ck_scan. The top's clocks pick
 # the ones that apply in each of its modes.
