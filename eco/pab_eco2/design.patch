diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/pab_capture.sv",
     "rtl/pab_spectrum_store.sv",
     "rtl/pab_pilot_ref.sv",
+    "rtl/pab_start_select.sv",
     "rtl/pab_scheduler.sv",
     "rtl/pab_derotate.sv",
     "rtl/pab_ifft_stage.sv",
@@ -22,6 +23,7 @@
     "rtl/pab_engine.sv",
     "rtl/pab_peak_log.sv",
     "rtl/pab_peak_qualify.sv",
+    "rtl/pab_reference_keep.sv",
     "rtl/pab_fit.sv",
     "rtl/pab_regs.sv",
     "rtl/pab_apb_bridge.sv",
@@ -79,7 +81,10 @@
       "+test=review",
       "+test=eco1_ratio",
       "+test=eco1_hold",
-      "+test=eco1_change"
+      "+test=eco1_change",
+      "+test=eco2_drop",
+      "+test=eco2_reset",
+      "+test=eco2_reference"
     ]
   },
   "spec": "doc/plan.rst",
