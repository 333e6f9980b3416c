Fill: the final stage fills the port ECO's layout.

diff --git a/flow/finish.tcl b/flow/finish.tcl
index 0aa3d81..27033a2 100644
--- a/flow/finish.tcl
+++ b/flow/finish.tcl
@@ -1,5 +1,5 @@
 source flow/common.tcl
-load_stage 5_2_eco_setup
+load_stage 5_3_eco_ports
 report_design_area
 
 # FILL
