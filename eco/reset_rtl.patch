--- a/rtl/cpnc.sv
+++ b/rtl/cpnc.sv
@@ -318,6 +318,7 @@
   cpnc_config u_config (
     .clk           (core_clk),
     .rst_n         (rst_n),
+    .early_rst_n   (bank_core_rst_n),
     .cfg_in_data   (cfg_in_data),
     .cfg_in_valid  (cfg_in_valid),
     .cfg_in_ready  (cfg_in_ready),
--- a/rtl/cpnc_clock_root.sv
+++ b/rtl/cpnc_clock_root.sv
@@ -36,17 +36,25 @@
   logic [BANKS-1:0]     act_seen;
   logic [HOLD_BITS-1:0] hold_count;
 
+  // act_seen leaves reset with bank_rst_n, a cycle before rst_n, so that it
+  // holds the enable in the first cycle after the reset term drops
   always_ff @(posedge core_clk) begin
-    if (!rst_n) begin
+    if (!bank_rst_n) begin
       act_seen <= '0;
-      hold_count <= '0;
     end else begin
       act_seen <= act;
-      if (|act_seen) begin
-        hold_count <= HOLD_BITS'(HOLD_CYCLES);
-      end else if (hold_count != '0) begin
-        hold_count <= hold_count - 1'b1;
-      end
+    end
+  end
+
+  // the hold restarts in reset, so the gates stay open for the whole hold after a release
+  // even where the traffic pauses in the cycles around it
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      hold_count <= HOLD_BITS'(HOLD_CYCLES);
+    end else if (|act_seen) begin
+      hold_count <= HOLD_BITS'(HOLD_CYCLES);
+    end else if (hold_count != '0) begin
+      hold_count <= hold_count - 1'b1;
     end
   end
 
--- a/rtl/cpnc_config.sv
+++ b/rtl/cpnc_config.sv
@@ -3,6 +3,7 @@
 (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          early_rst_n,
   input  logic [31:0]                   cfg_in_data,
   input  logic                          cfg_in_valid,
   output logic                          cfg_in_ready,
@@ -70,6 +71,7 @@
   cpnc_config_parser u_parser (
     .clk             (clk),
     .rst_n           (rst_n),
+    .early_rst_n     (early_rst_n),
     .in_data         (request_data),
     .in_valid        (request_valid),
     .in_ready        (request_ready),
--- a/rtl/cpnc_config_parser.sv
+++ b/rtl/cpnc_config_parser.sv
@@ -1,6 +1,7 @@
 module cpnc_config_parser (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        early_rst_n,
 
   input  logic [31:0] in_data,
   input  logic        in_valid,
@@ -212,7 +213,9 @@
       in_ready <= 1'b0;
     end else begin
       state <= state_next;
-      in_ready <= state_next == HUNT || state_next == PAYLOAD || state_next == CHECK;
+      // ready falls with early_rst_n, a cycle ahead of this unit's reset, so no
+      // word is accepted into a unit that the next edge resets
+      in_ready <= early_rst_n && (state_next == HUNT || state_next == PAYLOAD || state_next == CHECK);
     end
   end
 
