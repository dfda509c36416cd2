--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -301,9 +301,10 @@
    * - 3
      - ``STATUS``
      - RO
-     - 0
+     - 0 in bits 12:0
      - bit 0 ``aligned``; bits 7:4 ``trained`` per bank; bits 11:8 ``slip`` per
-       bank; bit 12 ``skew_error``
+       bank; bit 12 ``skew_error``; bit 13 ``lit``; bits 17:14 ``active`` per
+       bank
    * - 4 .. 7
      - ``DELAY0`` .. ``DELAY3``
      - RW
@@ -323,7 +324,8 @@
 ``trained`` bit ``b`` is set by a good training measurement and cleared by a
 reset of bank ``b`` or the core. ``slip`` bit ``b`` follows the bank's slip
 flag. ``skew_error`` is set by a failed measurement and cleared by a good one or
-a core reset.
+a core reset. ``lit`` and ``active`` are live values with no reset state, and
+are defined under Activity and idle.
 
 Where requests meet
 -------------------
@@ -398,3 +400,51 @@
 ``eq_data`` with the largest delay. While the channel is dark only the elastic
 buffers' pointers and valid bits, the activity and reset logic, and the
 configuration unit are clocked.
+
+``STATUS`` shows this state to the line card's power manager. ``active`` bit
+``b`` is bank ``b``'s activity report as the top receives it, and ``lit`` is
+the enable of the root clock gates. A read returns both as they are in the
+cycle after its CRC word is accepted, like the other fields.
+
+A bank's report rises at the ``bank_clkb`` edge that takes a valid word and
+falls at the second ``bank_clkb`` edge after the last one, so a single invalid
+word between valid ones does not break it. The top samples the report through
+a two-flop synchronizer and one more register, which is ``active``. ``lit`` is
+1 while any ``active`` bit is 1 and for 128 cycles after the last one falls.
+Where the bank clock runs at the core clock's frequency, the fields change
+within the ranges below. Where in its range a change falls depends on the bank
+clock's phase, and a read from inside a range may return either value.
+
+.. list-table:: Activity fields
+   :header-rows: 1
+   :widths: 40 30 30
+
+   * - event
+     - change
+     - core cycles after the ``bank_clkb`` edge that takes the word
+   * - first valid word of bank ``b`` after at least two invalid ones
+     - ``active[b]`` rises, and ``lit`` if it was 0
+     - more than 2, at most 3
+   * - last valid word of bank ``b``
+     - ``active[b]`` falls
+     - more than 4, at most 5
+   * - last valid word of the channel
+     - ``lit`` falls
+     - more than 132, at most 133
+
+A reset of bank ``b`` drops the bank's words from its start, so ``active[b]``
+falls as after the last word that the bank took before the reset, at the
+latest 5 core cycles after the reset is asserted. It stays 0 until it rises
+after the first word that the bank takes after the release.
+
+Apart from the core reset, ``lit`` is 1 exactly while an ``active`` bit is 1
+or the hold runs. The core reset clears ``active`` and the hold, and
+``active`` is 0 from the third ``core_clk`` edge after ``core_rst_n`` falls.
+``lit`` is 1 from the second edge after ``core_rst_n`` falls to the fourth
+edge after it rises, because the gates stay open for the reset pipeline's
+depth, and it is 0 in the cycle after that. No read is answered in these
+cycles. From the fifth edge after the release both
+fields follow the reports again. The reports have no reset, so the first read
+after a core reset returns ``lit`` set and the ``active`` bit of each bank
+whose traffic went on through it. The hold starts again only from that edge,
+so a channel whose traffic stopped during the core reset reads dark at once.
