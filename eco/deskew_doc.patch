--- a/doc/datapath.rst
+++ b/doc/datapath.rst
@@ -174,7 +174,12 @@
 Alignment. Each entry's valid and training flags are read five cycles before
 its deskewed read, and the aligned state and the word's valid are decided at
 that flag read. The aligned state is set in the cycle in which all four delayed
-reads present a valid training word. It is cleared by a core reset, by a reset
+reads present a valid training word that was written after the latest reset of
+its bank and is read with the ``DELAY`` values in force. A bank's training
+flags therefore read as zero while its reset holds, and the reset clears those
+of its entries, so none written before it is read after it. The flags read in
+the cycle after a ``DELAY`` change were addressed with the old values and cannot
+set the state. It is cleared by a core reset, by a reset
 of any bank, by any change of a ``DELAY`` value (by a packet or by training),
 and by a read cycle in which one to three of the four reads present a valid
 training word. The aligned state is kept on the free ``core_clk``, so a reset
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -392,12 +392,7 @@
        ``PHASE`` keeps the older estimate. The aligned state is cleared, so
        the output stays invalid until the training pattern passes aligned.
        ``DELAY`` values meant to align training words already in the delay
-       line must therefore hold from six cycles before their read. The one
-       exception is a cycle ``W`` in which all four flags read with the old
-       delays are training flags: the word read in ``W+5`` then leaves valid
-       and the aligned state is set again, so the words read from ``W+6``
-       leave valid with the new delays before any training pattern has
-       passed them.
+       line must therefore hold from six cycles before their read.
    * - a ``DELAY`` write of the value it already holds
      - no change: the aligned state is kept
    * - a ``WINDOW`` write in mid-traffic
