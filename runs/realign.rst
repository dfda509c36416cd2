Stale training flags after a DELAY write or a bank reset
========================================================

Release 1.3.3's ``cpnc_deskew`` sets the aligned state with ``in_aligned =
(&lead_train) | (aligned & !(|lead_train))``. A ``DELAY`` change and a bank
reset clear the state, but neither stops flags that were read or written
before the event from setting it again. The flags read in the cycle after a
``DELAY`` change were addressed with the old delays, and a bank reset leaves
the training flags that its bank wrote beside the SRAM before the reset.
Release 1.3.4 (``eco/deskew_rtl.patch``) masks ``&lead_train`` in the cycle
after ``delay_changed``, clears ``entry_train`` of a bank while its
``bank_reset`` is high, and reads that bank's flags as zero meanwhile. The
last part came from a reading of the first form of the fix, which cleared the
flags a cycle after the top sees the reset: a pattern whose flags are read in
that cycle still set the output valid for one word read in ``F+7``.

The realign run of the top testbench (``+test=realign``, added by
``eco/deskew_tb.patch``) shows both cases. The runs of the first form of the
fix and the run at other phases were of commit ``ec36f82``. The counts below
are of the working tree on the final form of both patches, where the reset
trials reach ``R+46`` and the demo has a third copy, in the four-state
simulator on one thread.

Method
------

All clocks run at 888.9 ps, every bank clock at one phase (300 ps unless
``REALIGN_PHASE`` gives another) with no drift, and every bank sends a valid
random word in each cycle. A training pattern replaces one word of each bank
by the training word, launched 3, 9, 0 and 6 cycles after a common edge on
banks 0 to 3, which training measures as delays of 6, 0, 9 and 3. Cycles are
named as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - definition
   * - ``S``
     - the deskewed read of a pattern's training words, whose word is on
       ``eq_data`` in ``S+5``
   * - ``R``
     - the cycle in which the latest bank's training word is at the raw word
       port, ``S`` less 12 and less that bank's delay
   * - ``W``
     - the first cycle in which a written ``DELAY`` holds its new value, two
       cycles after its packet's CRC word is accepted
   * - ``F``
     - the cycle in which ``bank_rst_nb`` falls

After power-up with ``auto_align`` set, the first pattern gives the number of
cycles from the latest bank's launch to its training word on ``eq_data`` (23
at 300 ps). The run stops unless that word and the 63 after it are the words
sent and ``DELAY0`` to ``DELAY3`` read 6, 0, 9 and 3. From a training word on
each bank's words carry no correction and no tone removal up to the first ramp
of the window that starts there, so the 64 output words from a pattern are
known from the words sent. Then come 217 trials, each of which places its
event, reads ``STATUS``, sends a fresh pattern, and judges the output from a
record of ``eq_valid`` and ``eq_data`` by cycle:

- 21 write trials with ``auto_align`` set, each moving one ``DELAY`` while a
  pattern is in the delay line, with ``W`` at ``S-6``, ``S-5`` and ``S-4``.
  The moves are ``DELAY0`` to 5 and 4, ``DELAY1`` to 1, ``DELAY2`` to 8 and 7,
  and ``DELAY3`` to 2 and 1. The fresh pattern's measurement writes the
  delays back.
- 12 align trials with ``auto_align`` clear and every ``DELAY`` 40 higher. One
  ``DELAY`` is written a cycle short and then set right with ``W`` at
  ``S-8``, ``S-7`` or ``S-6`` while the next pattern is in the delay line, on
  each bank.
- 184 reset trials in the same setting, each a reset of six bank cycles that
  falls in one cycle from ``R+1`` to ``R+46`` on one bank. The pattern is read
  in ``R+52``, so from ``R+45`` its flags are read in the first cycle in which
  the top sees the reset, and from ``R+46`` its own read is among the words
  that still leave valid.

The bench prints a line for each trial, the first three failing trials of
each rule, a ``RULE`` line for each rule and the count of errors outside the
rules, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
``scripts/realign.py`` judges the log and the exit status.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - rule
     - what it holds
   * - ``write_before``
     - the words read in ``W+1`` to ``W+4`` leave valid, and where ``S`` is
       among them the training words leave unchanged
   * - ``write_invalid``
     - no word read from ``W+5`` up to the fresh pattern leaves valid
   * - ``write_status``
     - ``STATUS`` reads ``aligned`` 0 with every ``trained`` bit set after
       ``S``
   * - ``write_align``
     - with the short ``DELAY`` set right by ``W = S-6``, no word leaves valid
       between the short write and ``S``, the 64 words from ``S`` leave valid
       and equal the words sent, and ``STATUS`` reads aligned
   * - ``reset_before``
     - the words read in ``F`` to ``F+6`` leave valid
   * - ``reset_invalid``
     - no word read from ``F+7`` up to the fresh pattern leaves valid
   * - ``reset_status``
     - ``STATUS`` reads ``aligned`` 0 with the reset bank's ``trained`` bit
       clear after ``S``
   * - ``recover``
     - the fresh pattern's 64 words leave valid and equal the words sent,
       ``STATUS`` reads aligned with every ``trained`` bit set, and the
       ``DELAY`` registers hold the trial's starting values
   * - ``placement``
     - each pattern goes out at its skews, each CRC word is accepted and each
       reset falls in its planned cycle, and each trial fits the record

The judgement fails a run as broken when the log is missing or unfinished,
the exit status is other than 0 or 1 (a crash, or 124 from the time limit of
``REALIGN_TIME_LIMIT`` seconds), a trial or rule is missing, or the counts
contradict the trial lines or the verdict. Each of these was seen: a log cut
at line 100, status 124 (``make realign-eco4 REALIGN_TIME_LIMIT=1``), a log
with one trial line removed, and one with a passing trial line marked failing
all gave ``BROKEN``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 36 10 30

   * - target
     - design
     - time
     - judgement
   * - ``make realign``
     - release 1.3.3's copy with ``eco/deskew_tb.patch``
     - 2 s
     - FAIL on ``write_invalid``, ``write_status``, ``reset_invalid`` and
       ``reset_status``, OPEN through ``signoff/pending``
   * - ``make realign-eco4``
     - release 1.3.4's copy
     - 2 s
     - PASS
   * - ``make realign-demo``
     - release 1.3.4 with ``assign in_aligned = (&lead_train) | (aligned &
       !(|lead_train));`` (settling copy), with ``entry_train[b]
       [write_pointer] <= raw_train[b];`` in place of the clear (reset copy),
       and with ``lead_train_next[b]`` read without ``& !bank_reset[b]`` (lead
       copy)
     - 7 s
     - the settling copy fails ``write_invalid`` and ``write_status`` alone,
       the reset copy ``reset_invalid`` and ``reset_status`` alone, and the
       lead copy ``reset_invalid`` alone, so the target passes

The simulator took 2 s of each run, far inside the bench's 40 s budget.

.. list-table:: Failing trials (and failures) by rule, of 217 trials
   :header-rows: 1

   * - rule
     - checks
     - 1.3.3
     - 1.3.4
     - settling copy
     - reset copy
     - lead copy
   * - ``write_before``
     - 91
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``write_invalid``
     - 1,029 words
     - 7 (271)
     - 0
     - 7 (271)
     - 0
     - 0
   * - ``write_status``
     - 21 reads
     - 6 (6)
     - 0
     - 6 (6)
     - 0
     - 0
   * - ``write_align``
     - 1,728
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``reset_before``
     - 1,288 words
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``reset_invalid``
     - 20,332 words
     - 180 (10,680)
     - 0
     - 0
     - 136 (10,336)
     - 4 (4)
   * - ``reset_status``
     - 184 reads
     - 140 (140)
     - 0
     - 0
     - 136 (136)
     - 0
   * - ``recover``
     - 14,145
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``placement``
     - 1,073
     - 0
     - 0
     - 0
     - 0
     - 0
   * - any rule
     -
     - 187
     - 0
     - 7
     - 136
     - 4

The lead copy fails the four trials that fall in ``R+45``, one on each bank,
by one word, the training words read in ``F+7``:

.. code-block:: none

   trial 77: reset of bank 0 falling in R+45 (F = 17022, S = 17029): 7 of 7 words read in F to F+6 valid, 1 of 89 from F+7 up to the next pattern, STATUS 000000e0, next pattern out in cycle 17123 with 64 of 64 words right, STATUS 000000f1: FAIL (reset_invalid)

The reset copy fails fewer trials than release 1.3.3 (136 of 184 against
180), since its flags read while the reset holds count as zero.

Release 1.3.3
-------------

Every write trial with ``W = S-5`` fails and none other. With a ``DELAY``
lowered, the training words and every word after them leave valid until the
fresh pattern's measurement writes the delays back, and ``STATUS`` reads
aligned:

.. code-block:: none

   trial 0: DELAY0 6 to 5 with W = S-6 (CRC word in cycle 204, S = 212): 4 of 4 words read in W+1 to W+4 valid, 0 of 50 from W+5 up to the next pattern, STATUS 000000f0, next pattern out in cycle 266 with 64 of 64 words right, STATUS 000000f1: pass
   trial 1: DELAY0 6 to 5 with W = S-5 (CRC word in cycle 374, S = 381): 4 of 4 words read in W+1 to W+4 valid, 45 of 49 from W+5 up to the next pattern, STATUS 000000f1, next pattern out in cycle 435 with 64 of 64 words right, STATUS 000000f1: FAIL (write_invalid write_status)
   trial 2: DELAY0 6 to 5 with W = S-4 (CRC word in cycle 544, S = 550): 4 of 4 words read in W+1 to W+4 valid, 0 of 48 from W+5 up to the next pattern, STATUS 000000f0, next pattern out in cycle 604 with 64 of 64 words right, STATUS 000000f1: pass

Raising ``DELAY1`` (trial 7) lets the training words leave valid, but bank
1's own training flag is read again a cycle later with the new delay, which
ends the state, so ``STATUS`` reads 0 there. Every reset trial up to ``R+45``
fails. Where
the reset falls by ``R+35``, its clear of the aligned state has ended before
the stale flags are read, so the pattern aligns the banks, and every word from
``S`` on leaves valid except 13, whose entries the reset bank wrote invalid
while its reset held and its buffer restarted.
From ``R+36`` the reset still clears the state when the flags are read, and
only the training words leave valid:

.. code-block:: none

   trial 33: reset of bank 0 falling in R+1 (F = 6022, S = 6073): 7 of 7 words read in F to F+6 valid, 76 of 133 from F+7 up to the next pattern, STATUS 000000e1, next pattern out in cycle 6167 with 64 of 64 words right, STATUS 000000f1: FAIL (reset_invalid reset_status)
   trial 68: reset of bank 0 falling in R+36 (F = 14772, S = 14788): 7 of 7 words read in F to F+6 valid, 1 of 98 from F+7 up to the next pattern, STATUS 000000e0, next pattern out in cycle 14882 with 64 of 64 words right, STATUS 000000f1: FAIL (reset_invalid)

The align trials pass on both releases, so the mask of release 1.3.4 does not
reach a ``DELAY`` written six cycles before the read. Release 1.3.4 passes
every trial.

Other phases
------------

On commit ``ec36f82`` (reset trials to ``R+44``, first form of the fix),
``make realign REALIGN_PHASE=N`` and ``make realign-eco4 REALIGN_PHASE=N`` for
N of 20, 444, 700 and 870 ps gave the same counts as at 300 ps, except on
release 1.3.3 at 700 and 870 ps. There ``reset_invalid`` failed 11,120 words
and ``reset_status`` 144 trials, because the reset bank drops one word fewer
(77 leave valid where 76 did) and a reset falling in ``R+36`` still ends
before the stale flags are read. Release 1.3.4 passed every trial at every
phase. The cycles from launch to output were 23, and 22 at 870 ps.

The patched bench was also built in the simulator's Verilator mode with
``tools/unit_bench.sh`` and gave the same trial and ``RULE`` lines on release
1.3.4. With the patch applied, the twelve runs of the design's bench passed on
release 1.3.4's copy, and on release 1.3.3's copy their logs were the same as
without it. These runs were made by hand with ``tools/bench_run.sh`` on the
copies that the targets write.

Not checked
-----------

- The run keeps every bank clock at one phase with no drift, ``WINDOW`` at 6
  and ``TAPS`` at 4, and stops unless ``TAPS`` is 4. Its words are checked
  only from a pattern's training words to the first ramp. The model is not
  run.
- Resets falling before ``R+1``, which for the earlier banks also find their
  training word in the delay line, and after ``R+46``, are not placed. Resets
  are six bank cycles long and start 0.41 of a period after a bank edge.
- A ``DELAY`` written at ``W = S-5`` that sets a misaligned pattern right, a
  training result's ``DELAY`` change against flags already in flight, a
  ``DELAY`` write together with a bank reset, and a core reset are not tried.
- The variant that moves ``bank_clk2`` 809 ps later before the reset, so that
  the restarted buffer delivers bank 2 a cycle off, is not run.
- Changes of the fix that no trial tells apart from it: a mask on the write
  cycle itself instead of the cycle after it, a mask that works for one bank
  alone, a clear of every bank's flags on any bank reset, a clear in the
  reset's first cycle only, or one gated by a signal that the run never
  changes.
- Sign-off runs it in the partition's bench of release 1.3.4, and so in its
  gate simulation, with the partition's routed netlist under the RTL top,
  and in the top's extra bench, which only its coverage and mutant checks
  run, since a design's bench holds at most twelve runs. ``make
  realign-eco4-netlist`` runs it on the new top's routed netlist beside the
  partition's, with zero delay: every trial passes in 7 s, and on release
  1.3.3's top netlist (``REALIGN_NETLIST=build/cpnc_eco3/final.v``) the same
  187 trials fail as on its RTL. No run has delays.
