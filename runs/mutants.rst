Mutants of the top
==================

Sign-off's mutant check draws 30 mutants over every module of the RTL and 20
more in control logic, and the testbench must catch 85% and 70% of them. It was
run on the top (``signoff run signoff/cpnc.toml --only mutants -j 8``).

First run
---------

The first run, at commit ``b3617e4``, could not start: with no mutant on, the
``config`` run failed on the RTL as the synthesis reader sees it. The register
file's staged delays were written through an indexed part select
(``staged_delay[stage_address[1:0]*DELAY_BITS +: DELAY_BITS]``), which the
reader lowered to a select with a negative index, and the simulator read it as
zero. Writing the four registers through an explicit per-bank decode
(commit ``e0f7f5c``) is the same logic and simulates alike in both forms. The
testbench's output checks were also moved to the falling edge (commit
``5393bec``), so that the order of processes at the rising edge cannot change
what the checks see.

The second run caught 23 of 30 mutants over all modules (76.7%, fail) and
passed the control mutants. Its survivors showed four weaknesses of the
testbench:

.. list-table::
   :header-rows: 1

   * - fault left undetected
     - cause
     - test added
   * - a stuck bit in bank 3's delayed phase
     - every case used one tone phase, for which that bit never changed
     - each case has its own tone amplitude and phase, and the deskew case's
       tone turns once (commit ``d11da7d``)
   * - a stuck bit in the CORDIC's first step
     - a tone of 40 LSB gave nearly the same ``x`` in every window
     - tone amplitudes from 10 to 100 LSB (commit ``d11da7d``)
   * - the elastic buffer's read side stopping at a fill of one
     - no run drifted a bank clock across a core clock edge
     - ``+test=spread`` slides every bank clock 800 ps behind the core clock
       (commit ``ad748a4``)
   * - bank 3's estimate delay taking the next window's tone values
     - no case gave bank 3 a delay near 63
     - the ``spread`` case gives bank 3 a delay of 61 (commit ``ad748a4``)
   * - training arrivals surviving a core reset
     - no core reset fell inside a training measurement
     - ``+test=retrain`` (commit ``234d71e``)

Third run
---------

At commit ``234d71e`` the check passed: 27 of 30 over all modules (90%) and 17
of 20 in control logic (85%). Six mutants survive. Five cannot change an
output with legal inputs:

- the window exponent and ramp index that a training restart loads: after a
  restart every correction is zero whatever they hold, and the next ramp start
  reloads both;
- bit 3 of the clock gate's hold counter: the gate then closes at 120 instead
  of 128 cycles after the last activity, when nothing valid is in flight;
- the second stage of a bank's core-side reset synchronizer losing its
  asynchronous reset: the reset then reaches the read side one cycle later,
  which the ports cannot tell from a later reset;
- the configuration parser's write check ignoring the op and the range: a
  packet that runs past register 15 always includes that read-only register,
  so no write is committed anyway.

One survivor marked a weakness: the interpolator's ramp limit at a window
exponent of 6 (``min(8j+p, 8N)``) acts only when ``WINDOW`` is lowered in
mid-traffic, so that a ramp is shorter than the window behind it, and the
reference model took one window exponent for a whole case. The model now takes
each window's exponent at its first word and each ramp's at its start, per
bank (commit ``b2f037a``), and ``+test=window`` (commit ``14e009c``) writes
``WINDOW`` to 6 and back to 7 in mid-traffic, so that bank 3 runs a ramp with
``n = 6`` over a window of 128 words.

Fourth run
----------

At commit ``14e009c`` the check caught 28 of 30 over all modules (93.3%, two
more proved equivalent) and 18 of 20 in control logic (90%, one more proved
equivalent), and passed in 352 s. Its draw held the six survivors of the third
run, going by their descriptions. Two of them are now caught, each by
``+test=window`` alone: every other run was repeated with each of the two
mutants on and passed.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
   * - 96, the case match for ``n = 6`` in the ramp's end flag stuck at 0
     - a ramp with ``n = 6`` runs on past its end value
   * - 0, listed above as the window exponent that a restart loads
     - bank 0's exponent is loaded in every cycle except a ramp start, so it
       follows the register instead of holding the value taken at the ramp
       start, which shows only when ``WINDOW`` changes in mid-traffic

The first item of the list above is therefore wrong about the window
exponent. Four survivors remain: the ramp index that a restart loads, bit 3 of
the clock gate's hold counter, the second stage of bank 1's core-side reset
synchronizer and the parser's write check, for the reasons given above.

Partition
---------

The partition draws its own 50 mutants from its modules. Its first run, at
commit ``132d32d``, caught 25 of 30 over all modules (83.3%, fail) and 19 of 20
in control logic. One survivor was a real gap: no run filled an elastic buffer
past six entries, so a slip flag that ignores a full buffer went unseen. The
``resets`` run now drives ``bank_clk2`` a tenth fast for fifty cycles before
that bank's reset and expects its slip bit (commit ``2853ae4``); a copy of the
RTL whose slip flag ignores a fill of six or seven fails that run. The rerun
caught 26 of 30 (86.7%) and 19 of 20, and passed. The survivors left:

- two stuck bits in late CORDIC steps, whose error the remaining steps steer
  out again for the tone amplitudes of the cases, so the final angle is
  unchanged;
- a bit of a constant in the four-tap filter's center coefficient sum, whose
  effect is truncated away for the corrections that the cases reach;
- the first stage of the bank-side reset synchronizer losing its asynchronous
  reset, and the write pointer's reset value, which the read side follows
  while held, so neither shows at the ports.

These are listed as open weaknesses of the testbench: a case with corrections
near the limits of the range on every lane, and tones near full scale, may
reach the first three.

Partition, second run
---------------------

Sign-off 1.6d draws the same 30 mutants at the same commit. On a slower host
its proof that mutant 29 (bit 1 of ``z_turned - ATAN[0]`` in the CORDIC's first
step stuck at 0) is equivalent did not finish, so it counted as a survivor
and the check failed at 25 of 30 (83.3%). That mutant cannot change the
design: ``z_turned - ATAN[0]`` is ``0xE000`` or ``0x6000``, whose bit 1 is 0.
The check therefore rested on one mutant of margin, and three of the five
survivors of the first run were real gaps of the testbench:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survived
     - test added
   * - 2, ``x >>> 8`` in the CORDIC's step 8 with bit 6 stuck at 0
     - it acts only where ``x`` reaches 16,384 at step 8; the largest tone of
       the cases (100 LSB) took ``x`` to 10,571 there (reference model)
     - the ``deskew`` case's tone steps up to a clipped 200 LSB as well, which
       takes ``x`` to 18,357; the model with this fault gives 3,479 of the
       39,936 words different
   * - 6, the first stage of the bank-side reset synchronizer losing its
       reset
     - the bank reset is then released one bank cycle early, which only shows
       if the word in the last dropped cycle matters
     - ``+test=resets`` offers a training word in the last bank cycle that each
       bank reset still drops; a captured one is a lone training word, whose
       failed measurement sets ``skew_error``, checked 100 cycles after the
       release
   * - 106, the write pointer's reset value 1 in place of 0
     - the read side then reads one stale entry first, which shows only if it
       holds a training word
     - ``+test=resets`` writes a training word into the buffers of banks 0, 1
       and 3 (entries 7, 0 and 3 as counted from the last release) and begins
       each bank's reset before the read side can have taken it; the buffer
       must flush it. Bank 2's buffer has overrun just before its reset, so
       its read side may already have taken such a word, and it gets none.

With these tests the partition's check caught 28 of 30 over all modules
(mutant 29 proved equivalent this time, so 28 of 29 counted) and 20 of 20 in
control logic, and passed in 107 s (``signoff run signoff/cpnc_bank.toml
--only mutants -j 6``). Mutants 2, 6 and 106 were caught by the runs named
above. The top's check, run alongside (``-j 8``), caught 28 of 30 and 18 of
20 as before, with the same four survivors, and passed in 333 s. Two
survivors of the partition are left, and neither can change an output:

- mutant 10, bit 13 of ``y`` stuck at 0 where step 6 adds ``y >>> 6`` to
  ``x`` for a positive ``y``: after step 5 the angle left is below
  atan(2^-5), so ``y`` stays under about 600 for the largest input
  (a 16-bit ``x`` and ``y`` of 8,160 each grown by the CORDIC gain), far
  below 8,192;
- mutant 15, bit 1 of a zero in the shifted term of the plus tap's sum
  (``sq_v + 4096 * sq_wide + 3072 * v_wide``), which adds 2 to a sum that is
  then shifted right by 13: for every ``v`` from -1,100 to 1,099 the sum's low
  13 bits stay below 8,190, so the shifted value never changes (enumerated
  with the reference model's arithmetic; the proof in sign-off did not decide
  it).

Mutant 29, argued above, may count as a survivor on a host where its proof
does not finish; the check then stands at 28 of 30 (93.3%).

After the bank-side clock gates
-------------------------------

The whole runs of release 1.1 (partition on ``93fa5f8``, top on
``0b5ecf5``) pass both checks at both levels with two new survivors, each
in the capture unit:

- mutant 109 of the partition, ``act`` stuck at 1. The root gates then never
  close, which costs only idle power and changes no output the testbench
  compares;
- mutant 99 of the top, the write pointer's compare in front of bank 3's
  ``entry_valid`` inverted. Every entry but the one written then takes the
  incoming valid bit, which shows only when ``adc_valid`` drops within a
  stream of checked words, and no run of the testbench does that.

The testbench is frozen with the release, so neither gets a test there. The
capture unit's own testbench catches mutant 99 (its check of every word on
``raw_data`` and of each gate's edges), but it stands outside sign-off and
fails its ``act`` lead rule (``signoff/pending``, ``capture_bench``).

Unit testbenches
----------------

Four survivors of release 1.1's whole runs lie in the capture unit, the clock
root and the reset synchronizer. Each now fails a rule of a unit testbench
that was written from the documents, and each such rule prints its own error
text. Sign-off still counts them as survivors, because its testbench is frozen
and the unit testbenches stand outside it. The mutants are modelled as edits
of a copy of the RTL (``tests/cases/unit_mutants/mutants.toml``). The
description of top 5 fits two edits, since synthesis may share the compare in
the hold counter's logic with the identical compare in the gate enable, so
both are tried. Top 13 is modelled as ``stage2`` being a plain flop that
follows ``stage1``, which matches the third run's reading.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 28

   * - mutant
     - rule that catches it
     - testbench
     - misses at seed 1
   * - partition 109, ``act`` stuck at 1
     - ``act`` low once ``adc_valid`` has been low for 10 cycles
       (interface, Activity and idle)
     - capture
     - ``act`` high in 1,321 dark cycles
   * - top 99, ``entry_valid`` write condition inverted
     - words leave ``raw_data`` as many cycles apart as they were captured
       (data path, Capture)
     - capture
     - 4,106 of 22,228 spacings
   * - top 5, compare in the counter's logic
     - a gated edge exactly 1 to 129 edges after the last edge that saw
       ``act`` (specification, Clocks)
     - clock root
     - 5,015 of 23,401 edges; the counter stops at 8 and the gates never close
   * - top 5, compare shared with the enable
     - the same
     - clock root
     - 894 of 23,401 edges; the gates close after 121 edges
   * - top 13, ``stage2`` never reset
     - ``sync_rst_n`` low 10 ps after ``async_rst_n`` falls (specification,
       Resets and modes)
     - reset synchronizer (new)
     - all 400 resets; 117 hold misses with the clock stopped

Two of them were already failing a unit testbench before these rules. Top 99
failed the capture testbench's check of each word (10,523 words wrong at
seed 1), and top 5 failed the clock root testbench's edge counts (300 or 121
edges after a single ``act``, against 129). Partition 109 and top 13 failed
no unit check before. Note that the third run's account of top 5, a gate that
closes 8 cycles early, holds only for the shared compare. With the compare in
the counter's logic alone the gates never close, which costs idle power on
every dark channel.

The script and the runs below were made at commit ``11f5108``. Each run takes
under a second, and the script 2.5 s with four jobs.

.. code-block:: none

   python3 tests/unit/mutants.py
   python3 tests/unit/mutants.py --table tests/cases/unit_mutants/uncaught.toml
   python3 tests/unit/mutants.py --table tests/cases/unit_mutants/ambiguous.toml
   bash tools/unit_bench.sh build build/unit_capture cpnc_capture_tb tests/unit/capture/files.f
   bash tools/unit_bench.sh run build/unit_capture cpnc_capture_tb +seed=1
   bash tools/unit_bench.sh sim cpnc_capture_tb tests/unit/capture/files.f +seed=1

The first command passes (``5 passed, 0 failed``). The second reports the
edit that changes nothing as not caught and exits 1: the bench fails there on
the ``act`` lead rule alone, which the script does not take for a catch. The
third refuses an edit whose text occurs twice and exits 2. The script's first
run failed as well, on the unmutated capture testbench, whose summary line
repeated the error text of the rule for ``act`` on a dark bank. The line was
reworded (``d80b335``).

The unmutated RTL gives the same verdicts in the simulator's Verilator mode
and in four states:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - run
     - verdict
     - misses
   * - capture, ``+seed=1``
     - ``BENCH FAIL``
     - ``act`` lead 2.00 cycles at 6 dark periods, no other rule
   * - capture, ``+seed=2 +phase_ps=700 +wander_ps=400``
     - ``BENCH FAIL``
     - ``act`` lead 1.00 cycle at 4 of 8 dark periods, no other rule
   * - capture, ``+seed=3 +wander_ps=2500 +slip=1``
     - ``BENCH PASS``
     - slip seen and cleared
   * - clock root, ``+seed=1``
     - ``BENCH PASS``
     - none
   * - reset synchronizer, ``+seed=1``
     - ``BENCH PASS``
     - none

``act`` falls at most 5.00 cycles after the last valid word in these runs, so
the bound of 10 cycles is the testbench's margin, not a figure of the
specification. The spacing rule is broken in the slip run (1,703 spacings),
where the buffer slips by design, and is not judged there. Verilator itself
draws other random streams than the simulator's Verilator mode for the same
seed (21,953 words at capture seed 1 against 22,310), so every figure above
is from the simulator.

The script runs in the test command of every landing (``make test``), so
the five catches are held there. The unit testbenches' own runs above are
made by hand, since the capture testbench fails on its listed miss, and none
runs in sign-off. Mutants 93 (the ramp index that a restart loads) and 11 (a CORDIC
bit) were not tried and stay argued as above.

Release 1.2
-----------

The whole runs of release 1.2 pass both checks at both levels. Each of their
survivors is now either caught by a unit testbench or proved unable to change
an output of its unit.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - mutant
     - fault
     - what covers it
   * - partition 8
     - the falling synchronizer's rising-edge register bit 1 inverted
     - capture drift testbench, slip margin (``tests/unit/mutants.py``)
   * - partition 25
     - the slip at a fill of six never set
     - capture drift testbench
   * - partition 93
     - ``views_agreed`` stuck at 0
     - capture drift testbench, slip report
   * - partition 12
     - bit 13 of the CORDIC's ``y`` at step 6 stuck at 0 where ``y`` is not
       negative
     - proved out of reach: ``y`` is at most 574 there
       (``runs/unit_mutants_1_2.rst``, ``make unit-formal``)
   * - partition 18
     - 2 added to a four-tap lane's ``plus_sum``
     - proved out of reach: the sum's low bits never carry it into ``hp``
       (same record)
   * - top 5
     - bit 3 of the clock root's hold counter stuck at 0
     - clock root testbench
   * - top 13
     - bank 1's falling synchronizer register bit 1 stuck at 0
     - capture drift testbench
   * - top 14
     - a reset synchronizer's second stage never reset
     - reset synchronizer testbench
   * - top 93
     - bank 3's ramp index loaded with 16 on a reset or restart
     - proved equivalent (``runs/mutant_proofs.rst``,
       ``make mutant-proofs``)
   * - top 110
     - the configuration parser's write check ignoring the op and the range
     - proved equivalent (same record)

The unit testbenches and the proofs run in the test command of every
landing. Sign-off still counts these mutants as survivors, because its
testbench is frozen and the unit checks stand outside it.
