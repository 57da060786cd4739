diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "aec",
   "files": [
-    "rtl/aec_reset_sync.sv",
-    "rtl/aec_clock_gate.sv",
-    "rtl/aec_ctx_ram.sv",
-    "rtl/aec_line_ram.sv",
-    "rtl/aec_unpack.sv",
-    "rtl/aec_neighbor.sv",
-    "rtl/aec_binarizer.sv",
-    "rtl/aec_front.sv",
-    "rtl/aec_ctx_store.sv",
-    "rtl/aec_ctx_update.sv",
-    "rtl/aec_range_coder.sv",
-    "rtl/aec_packer.sv",
-    "rtl/aec_engine.sv",
-    "rtl/aec_intake.sv",
-    "rtl/aec_merge.sv",
-    "rtl/aec_monitor.sv",
-    "rtl/aec_csr.sv",
-    "rtl/aec.sv"
+    "build/eco1/src/rtl/aec_reset_sync.sv",
+    "build/eco1/src/rtl/aec_clock_gate.sv",
+    "build/eco1/src/rtl/aec_ctx_ram.sv",
+    "build/eco1/src/rtl/aec_line_ram.sv",
+    "build/eco1/src/rtl/aec_unpack.sv",
+    "build/eco1/src/rtl/aec_neighbor.sv",
+    "build/eco1/src/rtl/aec_binarizer.sv",
+    "build/eco1/src/rtl/aec_front.sv",
+    "build/eco1/src/rtl/aec_ctx_store.sv",
+    "build/eco1/src/rtl/aec_ctx_update.sv",
+    "build/eco1/src/rtl/aec_range_coder.sv",
+    "build/eco1/src/rtl/aec_packer.sv",
+    "build/eco1/src/rtl/aec_engine.sv",
+    "build/eco1/src/rtl/aec_intake.sv",
+    "build/eco1/src/rtl/aec_merge.sv",
+    "build/eco1/src/rtl/aec_monitor.sv",
+    "build/eco1/src/rtl/aec_csr.sv",
+    "build/eco1/src/rtl/aec.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,7 +48,7 @@
   "bench": {
     "top": "aec_tb",
     "files": [
-      "tb/aec_tb.sv"
+      "build/eco1/src/tb/aec_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -72,7 +72,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/plan.rst",
-  "model": "model/aec_model.py",
+  "model": "build/eco1/src/model/aec_model.py",
   "macros": [
     "fakeregfile_64x64",
     "fakeram7_256x32"
