The bench's include folder written as tb/, so that flow/eco_design.py moves it to the patched copy with the
other tb/ paths. Written as tb, it stays the release 1.1 folder, whose files the patched bench would include.

--- a/design.json
+++ b/design.json
@@ -38,7 +38,7 @@
   "bench": {
     "top": "halesia_uhs2_tb",
     "files": ["tb/halesia_uhs2_tb.sv"],
-    "inc": ["tb"],
+    "inc": ["tb/"],
     "data": [],
     "seconds": 18,
     "timescale": "1ns/1ps",
