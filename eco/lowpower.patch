diff --git a/model/fexmodel.py b/model/fexmodel.py
index 59de0e9..6657a1d 100644
--- a/model/fexmodel.py
+++ b/model/fexmodel.py
@@ -5,8 +5,8 @@ from collections import deque
 from dataclasses import dataclass, field
 
 CHANNELS = 4
-REVISIONS = (2, 3)
-REVISION = 3
+REVISIONS = (2, 3, 4)
+REVISION = 4
 FIR_TAPS_CHOICES = (3, 5, 7)
 SAMPLE_MAX = (1 << 14) - 1
 REV_INDEX_MAX = (1 << 17) - 1
@@ -307,7 +307,7 @@ class Event:
 
 class Restorer:
     """One channel's baseline restorer: the average R of pulse-free d in 1/256 count and the hold-off
-    count H. A hit that starts at f[n] reaches it with the sample n + lead, and in revision 3 each of
+    count H. A hit that starts at f[n] reaches it with the sample n + lead, and from revision 3 on each of
     the first RESTART_LOADS samples after CH_EN is set loads the count in the same way."""
 
     delay = RESTORE_DELAY
@@ -337,7 +337,7 @@ class Restorer:
 
     def restart(self, revision):
         """CH_EN set. The hits of the last eight samples before the stop are never found and load
-        nothing, and revision 3 loads the count with each sample while the finder arms instead."""
+        nothing. From revision 3 on, each sample loads the count while the finder arms."""
         self.starts = deque([False] * self.lead)
         self.restart_loads = RESTART_LOADS if revision >= 3 else 0
 
@@ -408,7 +408,7 @@ class Channel:
         the hit finder starts cleared. Samples keep the numbers of their lines.
 
         A hit that started in the last eight samples before the stop reaches the finder only after the
-        restart, so it is never found and loads no hold-off count. In revision 3 the restart loads the
+        restart, so it is never found and loads no hold-off count. From revision 3 on the restart loads the
         count with each of the first RESTART_LOADS samples instead."""
         self.restorer.restart(self.revision)
         self.sample = line
diff --git a/rtl/fex_channel.sv b/rtl/fex_channel.sv
index 46b12fd..11eee8f 100644
--- a/rtl/fex_channel.sv
+++ b/rtl/fex_channel.sv
@@ -217,6 +217,7 @@ module fex_channel #(
     fex_sram_256x32 u_window_ram (
         .clk         (clk),
         .test_mode   (test_mode),
+        .scan_en     (scan_en),
         .cs0         (window_write & enable),
         .we0         (1'b1),
         .address0    (window_write_address),
@@ -262,6 +263,7 @@ module fex_channel #(
     fex_sram_512x32 u_hist_ram (
         .clk         (clk),
         .test_mode   (test_mode),
+        .scan_en     (scan_en),
         .cs0         (hist_ram_cs),
         .we0         (hist_ram_we),
         .address0    (hist_ram_address),
diff --git a/rtl/fex_regs.sv b/rtl/fex_regs.sv
index 23c68e2..0131467 100644
--- a/rtl/fex_regs.sv
+++ b/rtl/fex_regs.sv
@@ -357,7 +357,7 @@ module fex_regs #(
 
   always_comb begin
     case (global_index)
-      3'd0: global_read = {16'h4658, 4'd0, 4'(FIR_TAPS), 8'h03};
+      3'd0: global_read = {16'h4658, 4'd0, 4'(FIR_TAPS), 8'h04};
       3'd1: global_read = {26'd0, hist_read_clear, sep_enable, channel_enable};
       3'd2: global_read = {31'd0, two_pass};
       3'd3: global_read = {20'd0, kinv};
diff --git a/rtl/fex_sram_256x32.sv b/rtl/fex_sram_256x32.sv
index c1566fa..62421f0 100644
--- a/rtl/fex_sram_256x32.sv
+++ b/rtl/fex_sram_256x32.sv
@@ -3,6 +3,7 @@
 module fex_sram_256x32 (
     input  logic        clk,
     input  logic        test_mode,
+    input  logic        scan_en,
     input  logic        cs0,
     input  logic        we0,
     input  logic [7:0]  address0,
@@ -20,15 +21,34 @@ module fex_sram_256x32 (
     assign select0_n = ~(cs0 & ~test_mode);
     assign select1_n = ~(cs1 & ~test_mode);
 
+    // Each port's clock runs only on the edges where the port is selected, because the macro draws the
+    // same clock energy on an unselected edge as on an access
+    logic port0_clk;
+    logic port1_clk;
+
+    fex_clock_gate u_port0_gate (
+        .clk       (clk),
+        .enable    (cs0),
+        .scan_en   (scan_en),
+        .gated_clk (port0_clk)
+    );
+
+    fex_clock_gate u_port1_gate (
+        .clk       (clk),
+        .enable    (cs1),
+        .scan_en   (scan_en),
+        .gated_clk (port1_clk)
+    );
+
     sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
-        .clk0   (clk),
+        .clk0   (port0_clk),
         .csb0   (select0_n),
         .web0   (~we0),
         .wmask0 (4'hF),
         .addr0  (address0),
         .din0   (write_data0),
         .dout0  (read_data0),
-        .clk1   (clk),
+        .clk1   (port1_clk),
         .csb1   (select1_n),
         .addr1  (address1),
         .dout1  (read_data1)
diff --git a/rtl/fex_sram_512x32.sv b/rtl/fex_sram_512x32.sv
index 9593303..4231c95 100644
--- a/rtl/fex_sram_512x32.sv
+++ b/rtl/fex_sram_512x32.sv
@@ -3,6 +3,7 @@
 module fex_sram_512x32 (
     input  logic        clk,
     input  logic        test_mode,
+    input  logic        scan_en,
     input  logic        cs0,
     input  logic        we0,
     input  logic [8:0]  address0,
@@ -20,15 +21,34 @@ module fex_sram_512x32 (
     assign select0_n = ~(cs0 & ~test_mode);
     assign select1_n = ~(cs1 & ~test_mode);
 
+    // Each port's clock runs only on the edges where the port is selected, because the macro draws the
+    // same clock energy on an unselected edge as on an access
+    logic port0_clk;
+    logic port1_clk;
+
+    fex_clock_gate u_port0_gate (
+        .clk       (clk),
+        .enable    (cs0),
+        .scan_en   (scan_en),
+        .gated_clk (port0_clk)
+    );
+
+    fex_clock_gate u_port1_gate (
+        .clk       (clk),
+        .enable    (cs1),
+        .scan_en   (scan_en),
+        .gated_clk (port1_clk)
+    );
+
     sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
-        .clk0   (clk),
+        .clk0   (port0_clk),
         .csb0   (select0_n),
         .web0   (~we0),
         .wmask0 (4'hF),
         .addr0  (address0),
         .din0   (write_data0),
         .dout0  (read_data0),
-        .clk1   (clk),
+        .clk1   (port1_clk),
         .csb1   (select1_n),
         .addr1  (address1),
         .dout1  (read_data1)
diff --git a/rtl/hawaiite_fex.sv b/rtl/hawaiite_fex.sv
index e06eaa2..3270f23 100644
--- a/rtl/hawaiite_fex.sv
+++ b/rtl/hawaiite_fex.sv
@@ -387,6 +387,7 @@ module hawaiite_fex #(
   fex_sram_256x32 u_template_ram (
     .clk         (clk),
     .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .cs0         (template_cs0),
     .we0         (template_we0),
     .address0    (template_address0),
diff --git a/tb/fex_tb_pkg.sv b/tb/fex_tb_pkg.sv
index aaf850f..1ac9ecf 100644
--- a/tb/fex_tb_pkg.sv
+++ b/tb/fex_tb_pkg.sv
@@ -41,10 +41,12 @@ package fex_tb_pkg;
   localparam int OFFSET_LAST = OFFSET_RESTORE_VALUE;
 
   // ID revisions: the base one, the final one with the baseline restorer, and the final one's metal
-  // revision, whose restorer holds its average while the hit finder arms after CH_EN is set
+  // revision, whose restorer holds its average while the hit finder arms after CH_EN is set. The
+  // low-power revision has the metal revision's function.
   localparam int REVISION_BASE = 1;
   localparam int REVISION_RESTORER = 2;
   localparam int REVISION_RESTART = 3;
+  localparam int REVISION_LOW_POWER = 4;
 
   // CTRL fields
   localparam bit [31:0] CTRL_SEP_EN = 32'h10;
@@ -81,7 +83,7 @@ package fex_tb_pkg;
   endfunction
 
   function automatic bit has_restorer(int revision);
-    return revision == REVISION_RESTORER || revision == REVISION_RESTART;
+    return revision == REVISION_RESTORER || revision == REVISION_RESTART || revision == REVISION_LOW_POWER;
   endfunction
 
   function automatic bit [31:0] id_value(int fir_taps, int revision);
diff --git a/tests/test_model.py b/tests/test_model.py
index 93d32eb..d868388 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -601,7 +601,7 @@ def test_hit_that_the_finder_does_not_take_holds_nothing_off(revision):
         channel.step(x, 0)
         holds.append(channel.restorer.hold)
     assert channel.found == 0
-    assert holds == (restart_holds(20, 60) if revision == 3 else [0] * 60)
+    assert holds == (restart_holds(20, 60) if revision >= 3 else [0] * 60)
 
 
 @pytest.mark.parametrize("revision", fm.REVISIONS)
