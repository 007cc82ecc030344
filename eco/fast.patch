diff --git a/design.json b/design.json
index b54f5b7..37632e9 100644
--- a/design.json
+++ b/design.json
@@ -25,8 +25,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 12.5,
-      "target_ns": 12.5
+      "period_ns": 10.0,
+      "target_ns": 10.0
     },
     {
       "port": "ring_clk",
@@ -83,7 +83,7 @@
   "flow": {
     "config": "flow/settings.tcl",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/func_fast.sdc"
     ]
   },
   "goal": {
diff --git a/model/fexmodel.py b/model/fexmodel.py
index 96aa117..f06596a 100644
--- a/model/fexmodel.py
+++ b/model/fexmodel.py
@@ -5,8 +5,8 @@ from collections import deque
 from dataclasses import dataclass, field
 
 CHANNELS = 4
-REVISIONS = (2, 3, 4)
-REVISION = 4
+REVISIONS = (2, 3, 4, 5)
+REVISION = 5
 FIR_TAPS_CHOICES = (3, 5, 7)
 SAMPLE_MAX = (1 << 14) - 1
 REV_INDEX_MAX = (1 << 17) - 1
diff --git a/rtl/fex_regs.sv b/rtl/fex_regs.sv
index eac8845..fd0a479 100644
--- a/rtl/fex_regs.sv
+++ b/rtl/fex_regs.sv
@@ -349,7 +349,7 @@ module fex_regs #(
 
   always_comb begin
     case (global_index)
-      3'd0: global_read = {16'h4658, 4'd0, 4'(FIR_TAPS), 8'h04};
+      3'd0: global_read = {16'h4658, 4'd0, 4'(FIR_TAPS), 8'h05};
       3'd1: global_read = {26'd0, hist_read_clear, sep_enable, channel_enable};
       3'd2: global_read = {31'd0, two_pass};
       3'd3: global_read = {20'd0, kinv};
diff --git a/tb/fex_tb_pkg.sv b/tb/fex_tb_pkg.sv
index 67c900a..8ecb75a 100644
--- a/tb/fex_tb_pkg.sv
+++ b/tb/fex_tb_pkg.sv
@@ -42,11 +42,12 @@ package fex_tb_pkg;
 
   // ID revisions: the base one, the final one with the baseline restorer, and the final one's metal
   // revision, whose restorer holds its average while the hit finder arms after CH_EN is set. The
-  // low-power revision has the metal revision's function.
+  // low-power revision and its speed grade have the metal revision's function.
   localparam int REVISION_BASE = 1;
   localparam int REVISION_RESTORER = 2;
   localparam int REVISION_RESTART = 3;
   localparam int REVISION_LOW_POWER = 4;
+  localparam int REVISION_FAST = 5;
 
   // CTRL fields
   localparam bit [31:0] CTRL_SEP_EN = 32'h10;
@@ -83,7 +84,8 @@ package fex_tb_pkg;
   endfunction
 
   function automatic bit has_restorer(int revision);
-    return revision == REVISION_RESTORER || revision == REVISION_RESTART || revision == REVISION_LOW_POWER;
+    return revision == REVISION_RESTORER || revision == REVISION_RESTART || revision == REVISION_LOW_POWER
+        || revision == REVISION_FAST;
   endfunction
 
   function automatic bit [31:0] id_value(int fir_taps, int revision);
