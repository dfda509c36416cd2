--- a/rtl/cpnc_bank.sv
+++ b/rtl/cpnc_bank.sv
@@ -61,9 +61,13 @@
     .sync_rst_n  (bank_reset_n)
   );
 
-  cpnc_reset_sync u_bank_core_reset_sync (
+  // The core copy is released by the bank copy, not by the pin, so that the read side holds until
+  // the write pointer cleared by the bank copy has crossed. A pulse with no bank edge inside would
+  // otherwise let the read side restart from the pointer it had before the reset.
+  cpnc_reset_sync_chained u_bank_core_reset_sync (
     .clk         (core_clk),
     .async_rst_n (bank_rst_n),
+    .release_n   (bank_reset_n),
     .sync_rst_n  (bank_core_reset_n)
   );
 
--- a/rtl/cpnc_capture.sv
+++ b/rtl/cpnc_capture.sv
@@ -144,12 +144,14 @@
   // that drift; otherwise the falling view, one entry behind, falls to none.
   assign drained = (fill == 3'd0) | ((fill == 3'd1) & (views_agreed | (falling_fill == 3'd0)));
 
-  // while held, the read pointer follows the write pointer so that the buffer restarts empty
+  // While held, the read pointer follows the write pointer so that the buffer restarts empty.
+  // A bank reset restarts the write pointer at zero, so the read pointer waits there: the
+  // synchronized pointer may already show the first word after the release when the hold ends.
   always_ff @(posedge core_clk) begin
     if (hold) begin
       running <= 1'b0;
       views_agreed <= 1'b0;
-      read_pointer <= write_sync_pointer;
+      read_pointer <= bank_core_rst_n ? write_sync_pointer : '0;
       slip <= 1'b0;
     end else if (reading) begin
       running <= 1'b1;
--- /dev/null
+++ b/rtl/cpnc_reset_sync_chained.sv
@@ -0,0 +1,31 @@
+module cpnc_reset_sync_chained (
+  input  logic clk,
+  input  logic async_rst_n,
+  input  logic release_n,
+  output logic sync_rst_n
+);
+
+  logic stage1;
+  logic stage2;
+  logic stage3;
+
+  // asserted at once, released two edges after release_n rises
+  always_ff @(posedge clk or negedge async_rst_n) begin
+    if (!async_rst_n) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= release_n;
+      stage2 <= stage1;
+    end
+  end
+
+  // A third edge: a value that the first stage took while release_n's domain was changing
+  // has then passed the output of any synchronizer clocked here. The output falls with stage2.
+  always_ff @(posedge clk) begin
+    stage3 <= stage2;
+  end
+
+  assign sync_rst_n = stage2 & stage3;
+
+endmodule
