--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -226,7 +226,8 @@
 next cycle. Response words pass from the parser into an output buffer of two
 words, whose oldest word drives ``cfg_out_data``. ``cfg_in_ready`` is the
 parser's own ready flag. It is high while the parser hunts for a header or
-takes a packet's payload and CRC words.
+takes a packet's payload and CRC words, except from cycle 2 after
+``core_rst_n`` falls to cycle 4 after it rises (Core reset below).
 
 ``cfg_in_ready`` can only fall once the parser has taken a packet's last word
 (or a ``BAD_LENGTH`` header), so it is still high in the cycle after that word
@@ -265,8 +266,9 @@
 the parser. Cycles are counted from the ``core_clk`` cycle in which
 ``core_rst_n`` falls or rises, which is cycle 0. The unit's reset is asserted
 from cycle 2 after the fall, clears the unit at the end of that cycle and is
-released at the end of cycle 3 after the rise. A pulse shorter than a cycle
-falls and rises in the same cycle.
+released at the end of cycle 3 after the rise. ``cfg_in_ready`` falls with it,
+because the parser's ready flag takes the reset one stage earlier in the
+pipeline. A pulse shorter than a cycle falls and rises in the same cycle.
 
 .. list-table:: Configuration ports across a core reset
    :header-rows: 1
@@ -288,8 +290,8 @@
      - ``cfg_in_ready`` high, the parser hunting
      - as after power-up
 
-No word may be accepted while the unit is in reset, so ``cfg_in_ready`` must
-be low from cycle 2 after the fall. A word accepted in cycle 0 or 1 has no
+No word is accepted while the unit is in reset, so ``cfg_in_ready`` is low
+from cycle 2 after the fall. A word accepted in cycle 0 or 1 has no
 effect that outlasts the reset, and no response word follows it. A packet
 that the reset cuts is lost, and so is every response that has not left in
 full by the end of cycle 2. Response words accepted by then stand, so the
@@ -410,7 +412,8 @@
        registers, the deskew and interpolator state, the estimators and
        correctors, and holds every elastic buffer's read side empty. The root
        clock gates are open during the reset and for the reset pipeline's
-       depth after it, so gated logic is reset on a dark channel too.
+       depth after it, so gated logic is reset on a dark channel too, and
+       for the activity hold after that (Activity and idle).
        ``cfg_in_ready``, ``cfg_out_valid`` and ``eq_valid`` are low.
    * - ``bank_rst_nb``
      - flushes bank ``b``'s elastic buffer on both sides and clears its slip
@@ -421,9 +424,11 @@
 
 The core reset is synchronized once in the top and reaches every core flop,
 in the top and in the partitions, through the same number of registers, so all
-leave reset in the same cycle. These flops are held in reset at every rising
-edge of ``core_clk`` from the third after ``core_rst_n`` falls to the fourth
-after it rises. A packet may be sent in the first cycle in which
+but the four ``active`` flops leave reset in the same cycle. These flops are
+held in reset at every rising edge of ``core_clk`` from the third after
+``core_rst_n`` falls to the fourth after it rises. The ``active`` flops take
+the partitions' copy of the reset and are held in reset from the second edge
+after the fall to the third after the rise. A packet may be sent in the first cycle in which
 ``cfg_in_ready`` is high after a core reset. An ADC word in the first
 ``bank_clk`` cycle after a bank reset has been released through its
 synchronizer is captured.
@@ -476,13 +481,40 @@
 after the first word that the bank takes after the release.
 
 Apart from the core reset, ``lit`` is 1 exactly while an ``active`` bit is 1
-or the hold runs. The core reset clears ``active`` and the hold, and
-``active`` is 0 from the third ``core_clk`` edge after ``core_rst_n`` falls.
-``lit`` is 1 from the second edge after ``core_rst_n`` falls to the fourth
-edge after it rises, because the gates stay open for the reset pipeline's
-depth, and it is 0 in the cycle after that. No read is answered in these
-cycles. From the fifth edge after the release both
-fields follow the reports again. The reports have no reset, so the first read
-after a core reset returns ``lit`` set and the ``active`` bit of each bank
-whose traffic went on through it. The hold starts again only from that edge,
-so a channel whose traffic stopped during the core reset reads dark at once.
+or the hold runs. The core reset clears ``active`` and loads the hold with its
+full count of 128 cycles. In the table
+below each value holds from the given ``core_clk`` edge after ``core_rst_n``
+falls or rises to the next edge.
+
+.. list-table:: Activity fields across a core reset
+   :header-rows: 1
+   :widths: 40 30 30
+
+   * - edges
+     - ``active``
+     - ``lit``
+   * - first after the fall
+     - as before the reset
+     - as before the reset
+   * - second after the fall to third after the rise
+     - 0
+     - 1
+   * - fourth to 131st after the rise
+     - follows the reports
+     - 1
+   * - from the 132nd after the rise
+     - follows the reports
+     - 1 while an ``active`` bit is 1 and for 128 cycles after the last one
+       falls
+
+``lit`` is held at 1 for the reset pipeline's depth. From the fourth edge after
+the rise ``active`` takes over, so on a channel whose traffic goes on through
+the reset the gates never close. No read is answered while the fields are
+held. The reports have no reset, so the first read after a core reset returns
+``lit`` set and the ``active`` bit of each bank whose traffic went on through
+it. The hold runs from the fourth edge after the rise as if an ``active`` bit
+had been 1 in the cycle before it. A channel that is dark, or whose traffic
+stopped during the reset, therefore reads ``lit`` set with ``active`` clear
+up to the 131st edge after the rise and dark from the 132nd. Where an
+``active`` bit is 1 after the fourth edge, ``lit`` falls 128 cycles after the
+last one falls, as outside the reset.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -128,8 +128,14 @@
 bank-side valid, which leads the gated logic by the elastic buffer's latency.
 The reset term is high during the core reset and for the reset pipeline's
 depth after it, so every synchronously reset flop behind a gate is reset on a
-dark channel too. In the shift mode the gates are held open through their
-test enable.
+dark channel too. The hold counter is loaded with its full count while the
+reset term is high, so the activity term is high for 128 cycles after every
+release. The gates therefore stay open through the release even where a
+bank's traffic pauses around it, and on a dark channel they close 128 cycles
+after the reset term falls. The register that samples the partitions' reports
+leaves the reset a cycle ahead of the reset term, so the activity term follows
+the reports from the first cycle without the reset term. In the shift mode the
+gates are held open through their test enable.
 
 On the bank side each partition gates its own data flops with the same clock
 gate cell, those of each elastic buffer entry on the entry's write (see
@@ -180,7 +186,12 @@
 because no ASAP7 scan flop has an asynchronous one. The core reset is
 synchronized once in the top and reaches the partitions through one register
 in the top and one in the partition; the top's own logic takes a copy with the
-same depth, so every core flop leaves reset in the same cycle.
+same depth, so every core flop but four leaves reset in the same cycle. The
+four flops of the clock root's register of the activity reports are reset by
+the partitions' copy, so they enter and leave reset a cycle earlier. The
+parser's ready flag is reset by the top's copy, but the partitions' copy
+forces its next value low, so that ``cfg_in_ready`` is low from the first
+cycle of the configuration unit's reset.
 
 The modes are ``func`` and ``shift``. In ``shift`` every clock runs at
 100 MHz, ``scan_en`` is 1 and the clock gates are held open. Scan chains never
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -133,7 +133,10 @@
 (estimate) on top (``make checks`` on commit ``d1600df``). The root clock
 gates close 128 cycles after the last
 activity of any bank, and open again before the first valid word reaches the
-gated logic, so the chip needs no control of its own. On the bank side each
+gated logic, so the chip needs no control of its own. After a core reset they
+stay open on a dark channel too, until the 132nd ``core_clk`` edge after
+``core_rst_n`` rises, and ``lit`` reads 1 until then, so an idle measurement
+or a power manager's check of a dark channel starts after it. On the bank side each
 elastic buffer entry's data flops take a clock edge only when the entry is
 written with a valid word, so ``adc_valid``
 must be low whenever the ADC has no word to deliver. The bank clocks
@@ -161,11 +164,11 @@
      - the configuration parser and every register (to the values of
        :doc:`interface`), the training, deskew and interpolator state, the
        estimators and correctors, and the aligned state; it holds every
-       elastic buffer's read side empty. ``cfg_in_ready``, ``cfg_out_valid``
-       and ``eq_valid`` are low while it holds the core flops, from the third
-       ``core_clk`` edge after it falls. A configuration word accepted from
-       its fall until then is lost (the interface's Configuration packets
-       gives the cycles).
+       elastic buffer's read side empty. ``cfg_in_ready`` is low from the
+       second ``core_clk`` edge after it falls, and ``cfg_out_valid`` and
+       ``eq_valid`` from the third, while it holds the core flops. A
+       configuration word accepted from its fall until then is lost (the
+       interface's Configuration packets gives the cycles).
    * - ``bank_rst_nb``
      - bank ``b``'s elastic buffer on both sides and its ``slip`` bit, the
        aligned state and bank ``b``'s ``trained`` bit. ADC words of bank
@@ -434,8 +437,9 @@
 The partition is signed off. The top is routed, streamed to GDS and handed
 off but not signed off, and ``signoff/pending`` lists what stays open from its
 last whole run (commit ``0b5ecf5``, release 1.1): its routing, at the SRAMs'
-pin edge. Its DRC and LVS pass. The same file lists the RTL's one miss of the
-interface's reset rule, which ``make reset-word`` shows.
+pin edge. Its DRC and LVS pass. The same file lists the one miss of the
+interface's reset rule by the RTL of release 1.3, which ``make reset-word``
+shows. Release 1.3.2 meets that rule (``runs/reset_word_eco2.rst``).
 
 .. list-table::
    :header-rows: 1
@@ -453,12 +457,3 @@
      - the top's GDS breaks the technology's spacing rules between those
        SRAM pins' wires and the SRAM's supply pins, and the chip's checks
        will report every one of them; no net is shorted or open
-   * - configuration word in the core reset
-     - ``cfg_in_ready`` falls in cycle 3 after ``core_rst_n`` falls, one
-       cycle after the configuration unit's reset is asserted, so a word
-       offered in cycle 2 is accepted and then dropped by the reset
-       (``runs/reset_word.rst``)
-     - none beyond the rule's own loss: words accepted in cycles 0 and 1 are
-       lost by the rule, so the chip treats every word accepted from the fall
-       of ``core_rst_n`` on as lost and resends it once ``cfg_in_ready`` is
-       high again
