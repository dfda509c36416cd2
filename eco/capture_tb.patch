--- a/tests/unit/capture/README.rst
+++ b/tests/unit/capture/README.rst
@@ -4,8 +4,10 @@
 ``cpnc_capture_tb`` drives ``cpnc_capture`` with its bank and core clocks at
 the same period and a bank clock phase of its own, which can wander by a sine
 over 4,000 cycles. The reset paths are built as in ``cpnc_bank``: the bank
-reset pin goes through a reset synchronizer on each clock, and the core reset
-is registered once on ``core_clk``. The testbench needs no vectors. Every word
+reset pin goes through a reset synchronizer on ``bank_clk``, whose output
+releases the core side's copy through two flops and a third edge on
+``core_clk`` (``cpnc_reset_sync_chained``), and the core reset is registered
+once on ``core_clk``. The testbench needs no vectors. Every word
 carries the index that it takes when it is captured, so the checker can place
 it after a reset.
 
@@ -13,7 +15,10 @@
 to 400 cycles and training words. Core resets of 1 to 20 cycles and bank
 resets of 2 to 21 cycles come in mid-traffic, the bank reset at a random point
 of the cycle. No training word is sent for 80 cycles before a reset, to avoid
-a training word being the first word that the checker must place.
+a training word being the first word that the checker must place. A bank
+reset here lasts more than one period. Shorter pulses, with no clock edge
+inside, are left to the partition's bank pulse testbench (ECO patches,
+Release 1.3.3).
 
 Checks
 ------
@@ -104,10 +109,13 @@
 Results
 -------
 
-The three runs above were played on commit ``06a3737`` in both modes through
-``tools/unit_bench.sh`` (``build`` and ``run`` in the Verilator mode, ``sim``
-in four states, with ``FLOW_HOME`` at ``/opt/orfs/flow``). Both modes print
-the same figures, and every run ends with ``BENCH PASS``.
+The three runs above were played by ``make bank-pulse-unit`` on commit
+``7f7d764``, on the copy of release 1.3.3 that ``make eco3-patch`` makes,
+from the copy's root in both modes through ``tools/unit_bench.sh`` (``build``
+and ``run`` in the Verilator mode, ``sim`` in four states, with ``FLOW_HOME``
+at ``/opt/orfs/flow``). Both modes print the same figures, and every run ends
+with ``BENCH PASS``. The figures equal the frozen design's, so the later
+release of the core copy costs no word in these runs.
 
 .. list-table::
    :header-rows: 1
--- a/tests/unit/capture/cpnc_capture_drift_tb.sv
+++ b/tests/unit/capture/cpnc_capture_drift_tb.sv
@@ -36,9 +36,10 @@
     .sync_rst_n  (bank_reset_n)
   );
 
-  cpnc_reset_sync u_bank_core_reset_sync (
+  cpnc_reset_sync_chained u_bank_core_reset_sync (
     .clk         (core_clk),
     .async_rst_n (bank_rst_n),
+    .release_n   (bank_reset_n),
     .sync_rst_n  (bank_core_reset_n)
   );
 
--- a/tests/unit/capture/cpnc_capture_tb.sv
+++ b/tests/unit/capture/cpnc_capture_tb.sv
@@ -40,9 +40,10 @@
     .sync_rst_n  (bank_reset_n)
   );
 
-  cpnc_reset_sync u_bank_core_reset_sync (
+  cpnc_reset_sync_chained u_bank_core_reset_sync (
     .clk         (core_clk),
     .async_rst_n (bank_rst_n),
+    .release_n   (bank_reset_n),
     .sync_rst_n  (bank_core_reset_n)
   );
 
--- a/tests/unit/capture/drift_files.f
+++ b/tests/unit/capture/drift_files.f
@@ -2,6 +2,7 @@
 rtl/cpnc_sync.sv
 rtl/cpnc_sync_falling.sv
 rtl/cpnc_reset_sync.sv
+rtl/cpnc_reset_sync_chained.sv
 rtl/cpnc_clock_gate.sv
 rtl/cpnc_capture.sv
 tests/unit/capture/cpnc_capture_drift_tb.sv
--- a/tests/unit/capture/files.f
+++ b/tests/unit/capture/files.f
@@ -2,6 +2,7 @@
 rtl/cpnc_sync.sv
 rtl/cpnc_sync_falling.sv
 rtl/cpnc_reset_sync.sv
+rtl/cpnc_reset_sync_chained.sv
 rtl/cpnc_clock_gate.sv
 rtl/cpnc_capture.sv
 tests/unit/capture/cpnc_capture_tb.sv
