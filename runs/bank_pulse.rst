Bank reset pulses on the partition
==================================

The frozen ``cpnc_capture`` clears ``write_pointer`` and ``write_gray`` only
at ``bank_clk`` edges while the bank copy of the reset is low, and the core
copy in ``cpnc_bank`` ends the read side's hold at the second ``core_clk`` edge
after the pin rises. While ``hold`` is high ``read_pointer`` copies
``write_sync_pointer``. After a pulse with no bank clock edge inside, or too
few, the hold ends before the cleared pointer has crossed the synchronizer,
so ``read_pointer`` keeps its old value and the fill jumps to ``(0 - old) mod
8``. The read side then reads stale entries again, or restarts at a fill
other than three. Release 1.3.3 releases the core copy from the bank copy
through two flops and a third edge (``eco/capture_rtl.patch``).

``eco/cpnc_bank_pulse_tb.sv`` pulses the bank reset of ``cpnc_bank`` alone
and judges its ports (ECO patches, Release 1.3.3, which gives the trials and
the rules). It ran on commit ``9839a79`` at 17 bank clock phases, 1,344
trials each, in the four-state simulator on four threads, and again with
``BANK_PULSE_MODE=verilator``. Both modes gave the same counts for every
target.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - target
     - design
     - time (four-state, Verilator)
     - judgement
   * - ``make bank-pulse``
     - frozen RTL
     - 18 s, 16 s
     - FAIL on ``once``, ``order``, ``latency``, ``slip`` and ``loss``
   * - ``make bank-pulse-eco3``
     - release 1.3.3's copy
     - 18 s, 17 s
     - PASS
   * - ``make bank-pulse-demo``
     - release 1.3.3's copy with ``.release_n (1'b1)``, the core copy
       released by the pin through three flops
     - 18 s, 18 s
     - FAIL on the same five rules, so the target passes
   * - by hand, as the demo
     - release 1.3.3's copy with ``assign sync_rst_n = stage2;`` in
       ``cpnc_reset_sync_chained``
     - 18 s
     - PASS
   * - ``make bank-pulse-unit``
     - the capture unit and drift testbenches of release 1.3.3's copy
     - 2 s
     - all eight runs pass with the frozen design's figures in both modes

.. list-table:: Failing trials (and misses) by rule, of 22,848 trials
   :header-rows: 1

   * - rule
     - frozen RTL
     - release 1.3.3
     - demo
   * - ``once``
     - 9,953 (20,841)
     - 0
     - 2,238 (4,103)
   * - ``order``
     - 9,953 (9,953)
     - 0
     - 2,238 (2,238)
   * - ``word``
     - 0
     - 0
     - 0
   * - ``latency``
     - 10,699 (405,740)
     - 0
     - 2,238 (86,536)
   * - ``slip``
     - 4,145 (242,181 cycles)
     - 0
     - 746 (43,268 cycles)
   * - ``loss``
     - 3,487 (5,616 words)
     - 0
     - 1,012 (1,917 words)
   * - ``known``
     - 0
     - 0
     - 0
   * - any rule
     - 10,699
     - 0
     - 2,238

Frozen RTL
----------

Every failing trial fails ``latency``, and most also deliver stale words a
second time. A pulse of 50 ps at 37 ps after the ``core_clk`` edge, at the
300 ps phase, passes after 42 or 43 cycles of traffic since the last restore
and fails after the six other lengths, so the outcome follows the write
pointer:

.. code-block:: none

   trial 2: phase 300 ps, width 50 ps, offset 37 ps, 43 cycles after the last restore, lost 6 of 8 in the window, 13 at the restore, first word 7 cycles after the pulse, latency 6 to 6 over 90 words, slip clear: pass
   trial 3: phase 300 ps, width 50 ps, offset 37 ps, 44 cycles after the last restore, lost 3 of 8 in the window, 13 at the restore, first word 4 cycles after the pulse, latency 6 to 12 over 94 words, slip set: FAIL (once order latency slip loss)
   trial 8: phase 300 ps, width 50 ps, offset 111 ps, 41 cycles after the last restore, lost 6 of 8 in the window, 13 at the restore, first word 6 cycles after the pulse, latency 6 to 14 over 89 words, slip clear: FAIL (once order latency)
   %Error: cpnc_bank_pulse_tb.sv:128: Assertion failed in cpnc_bank_pulse_tb.check: cycle 562, trial 3: slip: sts_slip set
   %Error: cpnc_bank_pulse_tb.sv:128: Assertion failed in cpnc_bank_pulse_tb.check: cycle 562, trial 3: once: word 549 leaves raw_data again, first in cycle 556
   %Error: cpnc_bank_pulse_tb.sv:128: Assertion failed in cpnc_bank_pulse_tb.check: cycle 562, trial 3: latency: word 549 takes 12 cycles from its launch, 6 before

After a failing pulse the latency ran from 4 to 15 cycles. The failures
fall with the width, and no pulse of 1,778 ps failed:

.. list-table:: Failing trials by width, of 1,632 each (17 phases, 12 offsets, 8 pointer values)
   :header-rows: 1

   * - width (ps)
     - frozen RTL
     - demo
   * - 50
     - 1,302
     - 504
   * - 100
     - 1,302
     - 504
   * - 150
     - 1,275
     - 414
   * - 220
     - 1,243
     - 330
   * - 300
     - 1,201
     - 258
   * - 450
     - 1,092
     - 144
   * - 600
     - 953
     - 66
   * - 750
     - 789
     - 18
   * - 889
     - 600
     - 0
   * - 1,000
     - 504
     - 0
   * - 1,150
     - 258
     - 0
   * - 1,300
     - 144
     - 0
   * - 1,550
     - 36
     - 0
   * - 1,778
     - 0
     - 0

By phase, the frozen RTL fails 877 trials of 1,344 at 22 ps, falling steadily
to 366 at 855 ps. The demo fails 366 at 22 ps, falling to 12 at 744 ps, and
none at 800 and 855 ps. Its core copy ends the hold one edge later than the
frozen one. That is late enough when the first bank edge after the pulse
comes before the first ``core_clk`` edge, which happens more often the later
the phase.

Release 1.3.3
-------------

Every trial passes at every phase. The latency from the launching bank edge
to ``raw_data`` is 6 cycles at all 17 phases, after power-up, after a long
bank reset and after every pulse, as the specification's Latency table gives
for the raw word port. A pulse loses 6 to 9 words, of at most 10 launched in
its window, a restore 12 or 13, and the first word after a pulse leaves
``raw_data`` 7 to 10 cycles after the pulse's ``core_clk`` edge.

The capture unit's documented runs on the copy print the frozen design's
figures exactly (22,238 of 22,310 words out, 72 lost at 7 resets, latency
4.16 to 4.20 cycles for ``+seed=1``), and the drift runs set the slip flag at
1,430 and 1,432 ps later and 2,584 ps earlier, as before. Every bank reset
of that testbench lasts more than a period.

Not checked
-----------

- The partition's netlist. The testbench reads only ports, so it can run on
  it, but no netlist of release 1.3.3 exists yet.
- Timing and metastability. The runs are zero-delay, so the third edge of
  the core copy makes no difference: with it bypassed every rule passes at
  every phase. What it adds rests on the argument in the patch alone.
- A bank clock edge at the ``core_clk`` edge itself (the testbench refuses a
  phase of 0), pulses shorter than 50 ps, and drift of the bank clock after a
  pulse, including the margin of one period against slips.
- The top's view of a pulse: ``STATUS``, ``MEASURED``, retraining and the
  latency to ``eq_data``.
- ``tests/unit/reset_sync/README.rst`` still says that every reset passes
  through ``cpnc_reset_sync``, which is not true of the copy.
