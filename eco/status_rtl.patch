diff -ruN a/rtl/cpnc.sv b/rtl/cpnc.sv
--- a/rtl/cpnc.sv
+++ b/rtl/cpnc.sv
@@ -43,6 +43,8 @@
   logic             bank_core_rst_n;
   logic             rst_n;
   logic [BANKS-1:0] act;
+  logic             lit;
+  logic [BANKS-1:0] active;
 
   cpnc_clock_root u_clock_root (
     .core_clk   (core_clk),
@@ -52,7 +54,9 @@
     .bank_gclk  (bank_gclk),
     .top_gclk   (top_gclk),
     .bank_rst_n (bank_core_rst_n),
-    .rst_n      (rst_n)
+    .rst_n      (rst_n),
+    .lit        (lit),
+    .active     (active)
   );
 
   // partitions
@@ -332,7 +336,9 @@
     .slip          (slip),
     .skew_error    (skew_error),
     .measured      (measured),
-    .phase         (phase)
+    .phase         (phase),
+    .lit           (lit),
+    .active        (active)
   );
 
 endmodule
diff -ruN a/rtl/cpnc_clock_root.sv b/rtl/cpnc_clock_root.sv
--- a/rtl/cpnc_clock_root.sv
+++ b/rtl/cpnc_clock_root.sv
@@ -9,7 +9,9 @@
   output logic [BANKS-1:0] bank_gclk,
   output logic             top_gclk,
   output logic             bank_rst_n,
-  output logic             rst_n
+  output logic             rst_n,
+  output logic             lit,
+  output logic [BANKS-1:0] active
 );
 
   localparam int HOLD_CYCLES = 128;
@@ -53,6 +55,10 @@
 
   assign enable = (|act_seen) | (hold_count != '0) | !rst_n;
 
+  // status outputs
+  assign lit = enable;
+  assign active = act_seen;
+
   // root gates
   cpnc_clock_gate u_gate_bank0 (
     .clk         (core_clk),
diff -ruN a/rtl/cpnc_config.sv b/rtl/cpnc_config.sv
--- a/rtl/cpnc_config.sv
+++ b/rtl/cpnc_config.sv
@@ -21,7 +21,9 @@
   input  logic [BANKS-1:0]              slip,
   input  logic                          skew_error,
   input  logic [BANKS*DELAY_BITS-1:0]   measured,
-  input  logic [BANKS*PHASE_BITS-1:0]   phase
+  input  logic [BANKS*PHASE_BITS-1:0]   phase,
+  input  logic                          lit,
+  input  logic [BANKS-1:0]              active
 );
 
   // port registers
@@ -110,7 +112,9 @@
     .slip            (slip),
     .skew_error      (skew_error),
     .measured        (measured),
-    .phase           (phase)
+    .phase           (phase),
+    .lit             (lit),
+    .active          (active)
   );
 
 endmodule
diff -ruN a/rtl/cpnc_register_file.sv b/rtl/cpnc_register_file.sv
--- a/rtl/cpnc_register_file.sv
+++ b/rtl/cpnc_register_file.sv
@@ -28,7 +28,9 @@
   input  logic [BANKS-1:0]              slip,
   input  logic                          skew_error,
   input  logic [BANKS*DELAY_BITS-1:0]   measured,
-  input  logic [BANKS*PHASE_BITS-1:0]   phase
+  input  logic [BANKS*PHASE_BITS-1:0]   phase,
+  input  logic                          lit,
+  input  logic [BANKS-1:0]              active
 );
 
   localparam logic [3:0] ADDRESS_ID = 4'd0;
@@ -165,14 +167,14 @@
   // read snapshot, taken while the CRC word is awaited
   // control and window need none because only the packet being answered
   // could change them
-  logic [9:0] status_snapshot;
+  logic [14:0] status_snapshot;
   logic [BANKS*DELAY_BITS-1:0] delay_snapshot;
   logic [BANKS*DELAY_BITS-1:0] measured_snapshot;
   logic [BANKS*PHASE_BITS-1:0] phase_snapshot;
 
   always_ff @(posedge clk) begin
     if (snapshot) begin
-      status_snapshot <= {skew_error, slip, trained, aligned};
+      status_snapshot <= {active, lit, skew_error, slip, trained, aligned};
       delay_snapshot <= delay;
       measured_snapshot <= measured;
       phase_snapshot <= phase;
@@ -193,7 +195,7 @@
         read_data[3:0] = window;
       end
       ADDRESS_STATUS: begin
-        read_data[12:0] = {status_snapshot[9:1], 3'b000, status_snapshot[0]};
+        read_data[17:0] = {status_snapshot[14:1], 3'b000, status_snapshot[0]};
       end
       4'd4, 4'd5, 4'd6, 4'd7: begin
         read_data[DELAY_BITS-1:0] = delay_snapshot[read_address[1:0]*DELAY_BITS +: DELAY_BITS];
