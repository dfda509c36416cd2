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
``eco/deskew_tb.patch``) shows both cases. Its fresh trials and the demo's
copies also tell the fix apart from four changes of it that passed the
earlier form of the run. The runs of the first form of the fix were of commit
``ec36f82``. The counts below are of commit ``b82ec22``, in the four-state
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
known from the words sent. Then come 345 trials, each of which places its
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
- 128 fresh trials, 32 with each bank as the late bank. The late bank sends
  its training word at a skew of 32, the largest that the specification
  allows, and the other banks keep their skews, so the ``DELAY`` values
  written for them (``auto_align`` still clear) are 32 less their skew, and 0
  for the late bank. A pattern at these skews first aligns the banks. The
  late bank's reset then falls 28 bank edges after that pattern goes out, and
  the next pattern is timed so that the bank captures 0 to 31 words after its
  release before the training word. That pattern is the trial's fresh
  pattern. The other banks' training words are by then in the delay line.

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
     - the words read in ``F`` to ``F+6`` leave valid, in the reset and fresh
       trials
   * - ``reset_invalid``
     - no word read from ``F+7`` up to the fresh pattern leaves valid, in the
       reset and fresh trials
   * - ``reset_status``
     - ``STATUS`` reads ``aligned`` 0 with the reset bank's ``trained`` bit
       clear after ``S``
   * - ``recover``
     - in the write and reset trials, the fresh pattern's 64 words leave valid
       and equal the words sent, ``STATUS`` reads aligned with every
       ``trained`` bit set, and the ``DELAY`` registers hold the trial's
       starting values
   * - ``fresh``
     - the same in the fresh trials, whose fresh pattern has its late
       training word captured after the reset
   * - ``placement``
     - each pattern goes out at its skews, each CRC word is accepted and each
       reset falls in its planned cycle, a fresh trial's late training word
       goes out after its planned number of bank edges from the release and
       its reset falls after the aligning pattern's read, and each trial fits
       the record

The judgement fails a run as broken when the log is missing or unfinished,
the exit status is other than 0 or 1 (a crash, or 124 from the time limit of
``REALIGN_TIME_LIMIT`` seconds), a trial or rule is missing, or the counts
contradict the trial lines or the verdict. Each of these was seen: a log cut
at line 100, status 124 (``make realign-eco4 REALIGN_TIME_LIMIT=1``), a log
with one trial line removed, and one with a passing trial line marked failing
all gave ``BROKEN``, and so did the first log with the rule ``fresh`` before
the script knew it. A bench whose fresh trials reset the late bank one bank
edge late failed ``placement`` in all 128 of them, and ``fresh`` in the four
where the training word then fell in the reset's last dropped edge.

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
     - 3 s
     - FAIL on ``write_invalid``, ``write_status``, ``reset_invalid`` and
       ``reset_status``, OPEN through ``signoff/pending``
   * - ``make realign-eco4``
     - release 1.3.4's copy
     - 3 s
     - PASS
   * - ``make realign-demo``
     - the seven copies below
     - 23 s
     - each copy fails the rules of its own case alone, so the target passes

The simulator took 3 s of each run, far inside the bench's 40 s budget.
Each demo copy is release 1.3.4's copy with one line of ``cpnc_deskew``
changed:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - copy
     - changed line
     - must fail
   * - settling
     - ``assign in_aligned = (&lead_train) | (aligned & !(|lead_train));``
     - ``write_invalid``, ``write_status``
   * - reset
     - ``entry_train[b][write_pointer] <= raw_train[b];`` in place of the
       clear
     - ``reset_invalid``, ``reset_status``
   * - lead
     - ``lead_train_next[b]`` read without ``& !bank_reset[b]``
     - ``reset_invalid``
   * - early
     - the set term masked by ``!delay_changed`` in place of
       ``!delay_settling``
     - ``write_before``, ``write_invalid``, ``write_status``
   * - twice
     - the set term masked by ``!(delay_settling | delay_changed)``
     - ``write_before``
   * - delay0
     - ``delay_settling <= delay_changed & (lead_address[0] !=
       write_pointer - SRAM_ADDR_BITS'(delay[0 +: DELAY_BITS]) -
       SRAM_ADDR_BITS'(LEAD));``, so the mask follows a change of ``DELAY0``
       alone
     - ``write_invalid``, ``write_status``
   * - every
     - ``if (|bank_reset) begin`` in place of ``if (bank_reset[b]) begin``, so
       a reset of any bank clears every bank's training flags
     - ``fresh``

Every copy must pass each other rule (``scripts/realign.py
--others-pass``).

.. list-table:: Failing trials (and failures) by rule, of 345 trials
   :header-rows: 1

   * - rule
     - checks
     - 1.3.3
     - 1.3.4
     - settling
     - reset
     - lead
     - early
     - twice
     - delay0
     - every
   * - ``write_before``
     - 91
     - 0
     - 0
     - 0
     - 0
     - 0
     - 7 (14)
     - 7 (14)
     - 0
     - 0
   * - ``write_invalid``
     - 1,029 words
     - 7 (271)
     - 0
     - 7 (271)
     - 0
     - 0
     - 7 (271)
     - 0
     - 5 (181)
     - 0
   * - ``write_status``
     - 21 reads
     - 6 (6)
     - 0
     - 6 (6)
     - 0
     - 0
     - 6 (6)
     - 0
     - 4 (4)
     - 0
   * - ``write_align``
     - 1,728
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``reset_before``
     - 2,184 words
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``reset_invalid``
     - 24,748 words
     - 180 (10,680)
     - 0
     - 0
     - 136 (10,336)
     - 4 (4)
     - 0
     - 0
     - 0
     - 0
   * - ``reset_status``
     - 184 reads
     - 140 (140)
     - 0
     - 0
     - 136 (136)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``recover``
     - 14,145
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``fresh``
     - 8,832
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 121 (7,865)
   * - ``placement``
     - 1,713
     - 0
     - 0
     - 0
     - 0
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
     - 14
     - 7
     - 5
     - 121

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
reach a ``DELAY`` written six cycles before the read. The fresh trials pass on
both releases too, since release 1.3.3 clears no flags. Release 1.3.4 passes
every trial.

Changes of the fix
------------------

The earlier form of the run, without the fresh trials, passed on four
changes of the fix. Three of them concern the ``DELAY`` mask, and the write
trials already fail them. A mask on the cycle of ``delay_changed`` (the early
copy) drops the training words read in ``S = W+4``, which must still leave
valid with the old delays, and lets the stale flags of ``W = S-5`` set the
state as release 1.3.3 does. A mask on both cycles (the twice copy) drops the
words read in ``W+4`` alone:

.. code-block:: none

   trial 2: DELAY0 6 to 5 with W = S-4 (CRC word in cycle 544, S = 550): 3 of 4 words read in W+1 to W+4 valid, 0 of 48 from W+5 up to the next pattern, STATUS 000000f0, next pattern out in cycle 604 with 64 of 64 words right, STATUS 000000f1: FAIL (write_before)

A mask that follows ``DELAY0`` alone (the delay0 copy) fails the five trials
with ``W = S-5`` that move another bank's ``DELAY``. Since the write trials
move each ``DELAY`` at ``W = S-5``, a mask that follows any other single bank
fails in the same way. This is by reasoning, and only the ``DELAY0`` form is
in the demo.

The fourth change, a clear of every bank's training flags on a reset of any
bank (the every copy), needs the fresh trials. The fix must keep the flags of
the other banks, whose training words were written before or while the late
bank's reset held, and the every copy loses them, so the fresh pattern leaves
no word valid and ``STATUS`` reads ``000000f0``. It fails 121 of the 128
fresh trials, and the other 217 pass:

.. code-block:: none

   trial 217: reset of bank 0 with 0 words captured between the release and its training word at a skew of 32 (F = 51894, S = 51920): 7 of 7 words read in F to F+6 valid, 0 of 19 from F+7 up to the pattern, pattern out in cycle 51925 with 0 of 64 words right, STATUS 000000f0: FAIL (fresh)
   trial 247: reset of bank 0 with 30 words captured between the release and its training word at a skew of 32 (F = 57729, S = 57785): 7 of 7 words read in F to F+6 valid, 0 of 49 from F+7 up to the pattern, pattern out in cycle 57790 with 0 of 64 words right, STATUS 000000f0: FAIL (fresh)
   trial 248: reset of bank 0 with 31 words captured between the release and its training word at a skew of 32 (F = 57939, S = 57996): 7 of 7 words read in F to F+6 valid, 0 of 50 from F+7 up to the pattern, pattern out in cycle 58001 with 64 of 64 words right, STATUS 000000f1: pass

The passing seven are those in which the top's ``bank_reset`` has already
fallen when the earliest training word is written: 31 words captured before
the training word with bank 0, 1 or 3 late, and 28 to 31 with bank 2 late,
whose earliest partner, bank 0, is at a skew of 3. The trials with no word
captured before the training word use the latest fall at which the word is
still captured (a fall one bank edge later drops it), so each bank's sweep
covers every legal fall from there back to one whose reset ends before any
training word is written.

A clear in the reset's first cycle only cannot be told apart from the fix by
any trial. The capture's read side is held from the cycle in which
``bank_rst_nb`` falls, so no valid word is at the raw word port from ``F+1``,
and the top sees the reset from ``F+2``. After the release the read side waits
for a fill of three in the synchronized write pointer, so the bank's first
valid word reaches the raw word port, at the earliest, in the second cycle in
which the top's ``bank_reset`` is low. Every entry written while the reset holds therefore
takes a zero training flag, and the first cycle's clear has removed the older
ones. A copy with that change needs a flop on ``bank_reset`` besides the
changed clear, so it is not in the demo. Made by hand, it passed all 345
trials at 20, 300, 444, 700 and 870 ps, and a probe in it counted no valid
raw word of a bank while its reset held and a least gap of two cycles from
the end of the top's reset to the bank's first valid raw word.

Other phases
------------

On commit ``b82ec22``, ``make realign REALIGN_PHASE=N`` and ``make
realign-eco4 REALIGN_PHASE=N`` for N of 20, 444, 700 and 870 ps gave the same
counts as at 300 ps, except on release 1.3.3 at 700 and 870 ps. There
``reset_invalid`` failed 11,124 of 24,620 words and ``reset_status`` 144
trials, because the reset bank drops one word fewer (77 leave valid where 76
did) and a reset falling in ``R+36`` still ends before the stale flags are
read. Release 1.3.4 passed all 345 trials at every phase, and the every copy,
run by hand, failed the same 121 fresh trials at every phase. The cycles from
launch to output were 23, and 22 at 870 ps. On commit ``ec36f82`` (reset
trials to ``R+44``, first form of the fix) the same phases gave the same
pattern.

The earlier form of the patched bench, with 217 trials, was also built in the
simulator's Verilator mode with ``tools/unit_bench.sh`` and gave the same
trial and ``RULE`` lines on release 1.3.4. With the earlier form applied, the
twelve runs of the design's bench passed on release 1.3.4's copy, and on
release 1.3.3's copy their logs were the same as without it. These runs were
made by hand with ``tools/bench_run.sh`` on the copies that the targets write.
With the fresh trials, ``make eco4-bench ECO_BENCH_JOBS=4`` passed its 16 runs
with logs the same, byte for byte, as with the earlier form.

Not checked
-----------

- The run keeps every bank clock at one phase with no drift, ``WINDOW`` at 6
  and ``TAPS`` at 4, and stops unless ``TAPS`` is 4. Its words are checked
  only from a pattern's training words to the first ramp. The model is not
  run.
- In the reset trials, resets falling before ``R+1``, which for the earlier
  banks also find their training word in the delay line, and after ``R+46``,
  are not placed. The fresh trials reset only the late bank, 28 bank edges
  after the aligning pattern, with its ``DELAY`` at 0 and the other banks at
  the run's skews. Resets are six bank cycles long and start 0.41 of a period
  after a bank edge.
- A ``DELAY`` written at ``W = S-5`` that sets a misaligned pattern right, a
  training result's ``DELAY`` change against flags already in flight, a
  ``DELAY`` write together with a bank reset, and a core reset are not tried.
- The variant that moves ``bank_clk2`` 809 ps later before the reset, so that
  the restarted buffer delivers bank 2 a cycle off, is not run.
- Changes of the fix that no trial tells apart from it: a clear in the
  reset's first cycle only, which no input can (Changes of the fix), and a
  change gated by a signal that the run never changes.
- Sign-off runs it in the partition's bench of release 1.3.4, and so in its
  gate simulation, with the partition's routed netlist under the RTL top,
  and in the top's extra bench, which only its coverage and mutant checks
  run, since a design's bench holds at most twelve runs. ``make
  realign-eco4-netlist`` runs it on the new top's routed netlist beside the
  partition's, with zero delay: all 345 trials pass there in 6 s (working
  tree of ``e2123fc``). On the earlier form of the run (217 trials), release
  1.3.3's top netlist (``REALIGN_NETLIST=build/cpnc_eco3/final.v``) failed the
  same 187 trials as its RTL. No run has delays.
