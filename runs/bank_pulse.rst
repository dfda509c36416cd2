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
through two flops and a third edge, and keeps the read pointer at zero while
that copy holds (``eco/capture_rtl.patch``).

``eco/cpnc_bank_pulse_tb.sv`` pulses the bank reset of ``cpnc_bank`` alone
and judges its ports (ECO patches, Release 1.3.3, which gives the trials, the
rules and the delay model). The first runs, on commit ``e5a3562``, had no
rule for the first word after a reset, and their loss window ran to two
cycles after each reset. A transport delay on each of two paths then showed
a fault that they passed: without the zeroing, the read side skips the first
word after a bank reset when a ``core_clk`` edge falls between the Gray
pointer's arrival at its synchronizer and the bank copy's arrival at the core
copy's first flop. That word lay inside the old loss window. Commit
``2fc3ed6`` adds rule ``first``, ends the loss window before that word, and
adds the delay model. Every run below is of ``2fc3ed6``, in the four-state
simulator on four threads and again with ``BANK_PULSE_MODE=verilator``, and
both modes gave the same counts in every target.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 36 14 26

   * - target
     - design
     - time (four-state, Verilator)
     - judgement
   * - ``make bank-pulse``
     - frozen RTL, 17 phases
     - 26 s, 24 s
     - OPEN through ``signoff/pending``: FAIL on ``once``, ``order``,
       ``latency``, ``slip``, ``loss`` and ``first``
   * - ``make bank-pulse-eco3``
     - release 1.3.3's copy, 17 phases
     - 23 s, 19 s
     - PASS
   * - ``make bank-pulse-demo``
     - release 1.3.3's copy with ``.release_n (1'b1)`` and ``read_pointer <=
       write_sync_pointer;``
     - 25 s, 21 s
     - FAIL on the same six rules, so the target passes
   * - ``make bank-pulse-delays``
     - delay model of release 1.3.3, 40 runs in three sets
     - 61 s, 52 s
     - PASS in every set
   * - ``make bank-pulse-delays-demo``
     - the delay model with ``read_pointer <= write_sync_pointer;``
     - 60 s, 62 s
     - FAIL on ``first`` and ``loss`` in the layout and late sets, PASS in
       the early set, so the target passes
   * - ``make bank-pulse-unit``
     - the capture unit and drift testbenches of release 1.3.3's copy
     - 3 s
     - all eight runs pass with the frozen design's figures in both modes

One run of the testbench takes 1.1 to 1.9 s in the Verilator mode, with the
machine shared, so each of the eight runs of sign-off's extra bench stays
under 4 s.

.. list-table:: Failing trials (and misses) by rule at zero delay, of 22,848 trials
   :header-rows: 1

   * - rule
     - frozen RTL, ``e5a3562``
     - frozen RTL
     - release 1.3.3
     - demo
   * - ``once``
     - 9,953 (20,841)
     - 9,863 (20,676)
     - 0
     - 2,238 (4,103)
   * - ``order``
     - 9,953 (9,953)
     - 9,863 (9,863)
     - 0
     - 2,238 (2,238)
   * - ``word``
     - 0
     - 0
     - 0
     - 0
   * - ``latency``
     - 10,699 (405,740)
     - 10,609 (402,186)
     - 0
     - 2,238 (86,536)
   * - ``slip``
     - 4,145 (242,181 cycles)
     - 4,101 (239,620 cycles)
     - 0
     - 746 (43,268 cycles)
   * - ``loss``
     - 3,487 (5,616 words)
     - 3,465 (5,586 words)
     - 0
     - 1,012 (1,917 words)
   * - ``first``
     - no rule
     - 6,824 (6,824)
     - 0
     - 1,492 (1,492)
   * - ``known``
     - 0
     - 0
     - 0
     - 0
   * - any rule
     - 10,699
     - 10,609
     - 0
     - 2,238

Frozen RTL
----------

Every failing trial fails ``latency``, and most also deliver stale words a
second time. A pulse of 50 ps at 37.5 ps after the ``core_clk`` edge, at the
300 ps phase, passes after 42 or 43 cycles of traffic since the last restore
and fails after the six other lengths, so the outcome follows the write
pointer:

.. code-block:: none

   trial 2: phase 300 ps, width 50 ps, offset 37.5 ps, 43 cycles after the last restore, lost 6 of 7 in the window, 13 at the restore, first word 7 cycles after the pulse, first accepted word left raw_data once, 6 cycles after its launch, latency 6 to 6 over 90 words, slip clear: pass
   trial 3: phase 300 ps, width 50 ps, offset 37.5 ps, 44 cycles after the last restore, lost 3 of 7 in the window, 13 at the restore, first word 4 cycles after the pulse, first accepted word left raw_data once, 9 cycles after its launch, latency 6 to 12 over 94 words, slip set: FAIL (once order latency slip loss first)
   trial 8: phase 300 ps, width 50 ps, offset 111.6 ps, 41 cycles after the last restore, lost 6 of 7 in the window, 13 at the restore, first word 6 cycles after the pulse, first accepted word left raw_data once, 6 cycles after its launch, latency 6 to 14 over 89 words, slip clear: FAIL (once order latency)

After a failing pulse the latency ran from 4 to 15 cycles. Rule ``first``
fails in no trial that the other rules passed. The failures fall with the
width, and no pulse of 1,778 ps failed:

.. list-table:: Failing trials by width, of 1,632 each (17 phases, 12 offsets, 8 pointer values)
   :header-rows: 1

   * - width (ps)
     - frozen RTL
     - of which ``first``
     - demo
   * - 50
     - 1,302
     - 812
     - 504
   * - 100
     - 1,302
     - 812
     - 504
   * - 150
     - 1,275
     - 804
     - 414
   * - 220
     - 1,243
     - 792
     - 330
   * - 300
     - 1,201
     - 772
     - 258
   * - 450
     - 1,092
     - 712
     - 144
   * - 600
     - 953
     - 628
     - 66
   * - 750
     - 789
     - 524
     - 18
   * - 889
     - 600
     - 400
     - 0
   * - 1,000
     - 414
     - 276
     - 0
   * - 1,150
     - 258
     - 172
     - 0
   * - 1,300
     - 144
     - 96
     - 0
   * - 1,550
     - 36
     - 24
     - 0
   * - 1,778
     - 0
     - 0
     - 0

The 90 trials fewer than on ``e5a3562`` are all 1,000 ps pulses at the
778 ps offset. At 37 ps offsets those pulses ended 0.07 ps before a
``core_clk`` edge, and at 37.5 ps they end 0.42 ps after it. The frozen core
copy, released by the pin, then leaves reset one edge later, late enough for
90 of them. By phase, the frozen RTL fails 871 trials of 1,344 at 22 ps,
falling steadily to 366 at 855 ps.

Demo
----

Since release 1.3.3 zeroes the read pointer in hold, a core copy released by
the pin through three flops passes every rule at every phase at zero delay.
The demo of ``e5a3562``, which doctored only that release, therefore passed
the judgement, and ``make bank-pulse-demo`` failed, both with the previous
testbench (4 phases by hand) and with this one (all 17). The demo now also
puts back ``read_pointer <= write_sync_pointer;``, and gives exactly the
figures that the first demo gave on ``e5a3562``, with 1,492 misses of
``first`` added. It fails 366 trials at 22 ps, falling to 12 at 744 ps, and
none at 800 and 855 ps.

Release 1.3.3
-------------

Every trial passes at every phase. The latency from the launching bank edge
to ``raw_data`` is 6 cycles at all 17 phases, after power-up, after a long
bank reset and after every pulse, as the specification's Latency table gives
for the raw word port. The first word of every one of the 2,690 resets of a
run leaves ``raw_data`` once, 6 cycles after its launch. A pulse loses 6 to
9 words, of at most 9 launched in its window, and a restore 12 or 13.

The capture unit's documented runs on the copy print the frozen design's
figures exactly (22,238 of 22,310 words out, 72 lost at 7 resets, latency
4.16 to 4.20 cycles for ``+seed=1``).

Rule first
----------

The first word of a reset is the one launched at the second bank clock edge
after the pin rises. Before this rule, no check named it. The loss window let
it be lost, and ``latency`` and ``once`` see only words that do leave
``raw_data``. The previous testbench, run by hand on the delay model's copy
without the zeroing at 637, 640 and 648 ps, passed all 4,032 trials:

.. code-block:: none

   bank pulse: rule loss: 0 failures in 85079 checks, 0 of 4032 trials: pass
   bank pulse: PASS

A reset that ends on a bank clock edge fails ``first``. With the offsets at
37 ps instead of 37.5 ps, the 8 trials of 600 ps pulses at the 37 ps offset
fail it at 637 ps, and 8 of 50 ps pulses at 87 ps, and no other rule notices:

.. code-block:: none

   bank pulse:   phase 637 ps, cycle 64648, trial 576: reset 1154 ends on a bank clock edge, where the simulator picks its first word
   bank pulse: FAIL (first)

Delay model
-----------

``make bank-pulse-delays`` runs the three sets of the ECO patches' Delay
model, 30 phases in the layout set and 5 in each of the others. Every rule
passes in every run. With the Gray path at 240.1 ps the reference latency is
6 cycles up to 648 ps and 7 from 649 ps, where the Gray path's arrival passes
a ``core_clk`` edge, and at 752.6 ps it is 7 from 300 ps. At a latency of 7 a
pulse loses up to 10 words and a restore up to 14, within the bounds.

``make bank-pulse-delays-demo`` runs the same without the zeroing:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - set
     - phases that fail, of 1,344 trials each
     - misses
   * - ``layout``
     - every trial at each phase from 637 to 648 ps, none at the 18 others
     - ``first`` 32,280 (every reset of those 12 runs), ``loss`` 32,268
       words
   * - ``reset_late``
     - every trial at 300, 500 and 640 ps, none at 100 and 700 ps
     - ``first`` 8,070, ``loss`` 8,067 words
   * - ``reset_early``
     - none
     - none

The word that is skipped is the reset's first, and every later word keeps the
reference latency, so only ``first`` and ``loss`` see it. ``loss`` misses one
word fewer a run than ``first``, because the power-up reset's first word lies
before the first word scanned.

.. code-block:: none

   trial 2: phase 640 ps, width 50 ps, offset 37.5 ps, 43 cycles after the last restore, lost 6 of 7 in the window, 12 at the restore, first word 8 cycles after the pulse, first accepted word never left raw_data, latency 6 to 6 over 89 words, slip clear: FAIL (loss first)
   bank pulse delays layout: rule first: 32280 failures in 80730 checks, 16128 of 40320 trials: FAIL
   bank pulse delays layout: rule first fails, as it must (loss, first)

Release 1.3.3's other two changes were undone by hand on the same model, each
alone, with the zeroing kept, and run over the three sets. At zero delay
both pass every rule at the 17 phases, as does the copy without the zeroing.
``make bank-pulse-delays-demo-chain`` now makes both copies and passes only
where each fails the judgement in some set. On ``5b41377`` it took 143 s and
gave the second column's figures for the pin release, and for the copy
without the third flop 300 failing trials in the layout set (5 on
``once``, ``order``, ``latency`` and ``first``, 300 on ``slip``), 280 in the
late set and 50 in the early set. The table gives the runs by hand.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - doctored line
     - failing trials in the delay model
   * - ``.release_n (1'b1),`` after the delays are added, so that the pin
       releases the core copy through three flops
     - ``layout`` 175 (25 at each phase from 649 to 655 ps), ``reset_late``
       25, ``reset_early`` 275, on ``latency``, ``slip`` and ``first``
   * - ``assign sync_rst_n = stage2;`` in ``cpnc_reset_sync_chained``
     - ``layout`` 303 (10 to 13 at every phase), ``reset_late`` 358,
       ``reset_early`` 50; mostly ``slip``, in the layout and late sets also
       ``once``, ``order``, ``latency`` and ``first``

Not checked
-----------

- Metastability. A flop takes its input exactly at its edge, so a first
  synchronizer flop whose input changes at its edge never resolves late. The
  sweep at 1 ps gives both orders of the two modelled paths, but never a flop
  that resolves against the order of its input's arrival.
- Delays other than the two modelled: the clock trees of both clocks, the
  spread between Gray bits (the specification allows 200 ps), the pin to the
  asynchronous resets of both copies, the entries' data and valid bits, and
  the activity crossing.
- The FF corner's difference of 5.3 ps, a narrower band of the same kind.
- The partition's routed netlist with rule ``first``
  (``bank-pulse-eco3-netlist`` was not run), and sign-off's extra bench.
- A bank clock edge at the ``core_clk`` edge itself (the testbench refuses a
  phase of 0), pulses shorter than 50 ps, and drift of the bank clock after a
  pulse, including the margin of one period against slips.
- The top's view of a pulse: ``STATUS``, ``MEASURED``, retraining and the
  latency to ``eq_data``.
