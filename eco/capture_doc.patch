--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -416,7 +416,9 @@
 ------
 
 Each reset is asserted asynchronously and released through a two-flop reset
-synchronizer on its own clock. All other flops are reset synchronously.
+synchronizer on its own clock. A bank reset reaches ``core_clk`` from its
+bank-side copy instead of its pin (Capture in :doc:`datapath`). All other
+flops are reset synchronously.
 
 .. list-table::
    :header-rows: 1
@@ -433,7 +435,10 @@
        ``cfg_in_ready``, ``cfg_out_valid`` and ``eq_valid`` are low.
    * - ``bank_rst_nb``
      - flushes bank ``b``'s elastic buffer on both sides and clears its slip
-       flag; ADC words of that bank are dropped while it lasts. In the top it
+       flag; ADC words of that bank are dropped while it lasts. A reset of
+       any width, a pulse with no clock edge inside included, has this
+       effect: the buffer restarts at a fill of three, and no word captured
+       before the reset is read after it. In the top it
        clears the aligned state and the bank's ``trained`` bit. Words read up
        to the sixth cycle after the one in which ``bank_rst_nb`` falls still
        leave valid, and none read later. With ``TAPS = 4`` the last valid word
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -182,7 +182,10 @@
 There are five reset domains, ``core_rst_n`` and ``bank_rst_n0`` to
 ``bank_rst_n3``. What each does alone is given in :doc:`interface`. Every
 reset is asserted asynchronously and released through a two-flop reset
-synchronizer on its own clock. All other flops have a synchronous reset,
+synchronizer on its own clock. The partition's ``core_clk`` copy of its bank
+reset is released by the bank-side copy, through two flops and a third edge,
+so that the elastic buffer's read side holds until the write pointer that the
+reset clears has crossed (see :doc:`datapath`, Capture). All other flops have a synchronous reset,
 because no ASAP7 scan flop has an asynchronous one. The core reset is
 synchronized once in the top and reaches the partitions through one register
 in the top and one in the partition; the top's own logic takes a copy with the
@@ -202,7 +205,9 @@
 scanned as one run in a core chain. A lock-up latch, transparent while
 ``core_clk`` is low, stands between the rising-edge flop before the run and
 its first flop, so that each falling-edge flop is a shift stage of its own.
-The reset synchronizers, which have asynchronous resets, are not scanned.
+The reset synchronizers, which have asynchronous resets, are not scanned. The
+third stage of each partition's ``core_clk`` copy of the bank reset has no
+reset and is a flop of a core chain.
 
 Memories
 --------
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -149,7 +149,10 @@
 
 The core reset ``core_rst_n`` and the bank resets ``bank_rst_n0`` to
 ``bank_rst_n3`` are active low. Each is asserted asynchronously and released
-through a two-flop synchronizer on its own clock. All other flops are reset
+through a two-flop synchronizer on its own clock; the partition's ``core_clk``
+copy of a bank reset is released from its bank-side copy. A bank reset of any
+width, a pulse shorter than a clock period included, flushes the bank's
+elastic buffer. All other flops are reset
 synchronously, so the clocks must run while a reset is asserted. The
 testbench holds the core reset for 16 ``core_clk`` cycles and a bank reset for
 6 cycles of its bank clock, and releases them on a falling clock edge.
@@ -308,7 +311,7 @@
 
 The block has 20 scan chains. None mixes clock domains, none ends on a
 synchronizer's first stage and every one starts and ends on a rising-edge
-flop. Only the reset synchronizers are not scanned. In the shift mode
+flop. Only the reset synchronizers' asynchronously reset flops are not scanned. In the shift mode
 ``scan_en`` is 1, every clock runs at 100 MHz and the root clock gates are
 held open through their test enable, so every chain shifts on the clock named
 below. A chain marked inverting delivers the complement of the bits shifted
--- a/doc/datapath.rst
+++ b/doc/datapath.rst
@@ -47,7 +47,14 @@
 
 The read side runs on the free ``core_clk``. After a core reset or a reset of
 its bank it reads nothing until the synchronized write pointer is three
-entries ahead of the read pointer. From then on it reads one entry in every
+entries ahead of the read pointer. While it holds, the read pointer follows
+the synchronized write pointer. The bank reset clears the write pointer on the
+bank side, where it is released through two ``bank_clk`` flops, and the read
+side's copy is released from that bank-side copy through two ``core_clk``
+flops and a third edge. The read side therefore holds until the cleared
+pointer has passed the synchronizer, even where the reset is a pulse with no
+clock edge inside, and a bank reset of any width restarts the buffer at a fill
+of three. From then on it reads one entry in every
 cycle, so the read schedule is fixed until the next reset. After a core reset
 the first words read are those captured in the few cycles before the reset
 releases the read side, which ones depending on the bank clock's phase, and
--- a/tests/unit/reset_sync/README.rst
+++ b/tests/unit/reset_sync/README.rst
@@ -2,8 +2,10 @@
 ============================
 
 ``cpnc_reset_sync_tb`` drives ``cpnc_reset_sync`` alone. Every reset of the
-block passes through this module, on the bank side and on the core side of
-each partition and once in the top's clock root. A reset is asserted
+block passes through this module, on the bank side of each partition and once
+in the top's clock root. The core side of each partition takes its bank reset
+through ``cpnc_reset_sync_chained``, which the partition's bank pulse
+testbench covers (``eco/README.rst``). A reset is asserted
 asynchronously and released through the two flops on the synchronizer's own
 clock (specification, Resets and modes), so the output must fall as soon as
 the reset input falls, with or without a clock, and rise on the second rising
