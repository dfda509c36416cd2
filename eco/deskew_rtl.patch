--- a/rtl/cpnc_deskew.sv
+++ b/rtl/cpnc_deskew.sv
@@ -48,7 +48,8 @@
     end
   end
 
-  // entry flags beside the SRAMs
+  // entry flags beside the SRAMs. A bank reset clears the bank's training flags, so that
+  // training words written before the reset cannot align the banks after it.
   logic [SRAM_DEPTH-1:0] entry_valid [BANKS];
   logic [SRAM_DEPTH-1:0] entry_train [BANKS];
 
@@ -59,7 +60,11 @@
         entry_train[b] <= '0;
       end else begin
         entry_valid[b][write_pointer] <= raw_valid[b];
-        entry_train[b][write_pointer] <= raw_train[b];
+        if (bank_reset[b]) begin
+          entry_train[b] <= '0;
+        end else begin
+          entry_train[b][write_pointer] <= raw_train[b];
+        end
       end
     end
   end
@@ -73,8 +78,10 @@
     end
   end
 
+  // a flag read while its bank's reset holds is dropped too, since the clear comes a cycle late
+  // for the entry that the lead read addresses in the reset's first cycle
   for (genvar b = 0; b < BANKS; b++) begin : g_lead
-    assign lead_train_next[b] = entry_train[b][lead_address[b]];
+    assign lead_train_next[b] = entry_train[b][lead_address[b]] & !bank_reset[b];
   end
 
   always_ff @(posedge gclk) begin
@@ -89,10 +96,21 @@
     end
   end
 
-  // alignment, on the free clock so that resets clear it while the datapath is stopped
+  // alignment, on the free clock so that resets clear it while the datapath is stopped.
+  // The flags read in the cycle after a DELAY change were addressed with the old delays,
+  // so they may not set the state.
+  logic delay_settling;
   logic in_aligned;
 
-  assign in_aligned = (&lead_train) | (aligned & !(|lead_train));
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      delay_settling <= 1'b0;
+    end else begin
+      delay_settling <= delay_changed;
+    end
+  end
+
+  assign in_aligned = ((&lead_train) & !delay_settling) | (aligned & !(|lead_train));
 
   always_ff @(posedge clk) begin
     if (!rst_n || (|bank_reset) || delay_changed) begin
