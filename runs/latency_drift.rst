Latency under bank clock drift
==============================

The elastic buffer of each bank fixes its read schedule when it starts after a
reset. From then on the read side takes one entry in every core cycle, so a
bank clock that moves earlier than its phase at the start keeps its words
longer in the buffer, and one that moves later keeps them for less time. The
specification's drift bound (Clocks) lets each bank clock move up to one core
period (888.9 ps) either way from its phase at its buffer's start, at any start
phase. Within it every word's latency less the alignment delay must be at most
24 cycles, no slip bit may set and the output must be bit exact. The buffer
must stay slip-free to 1,111 ps either way.

This record covers the capture unit that writes its entries straight from the
ADC port and starts reading at a synchronized fill of 3, with ``act`` taken
from its synchronizer and ``eq_data`` driven by the partitions' output
registers. On the earlier RTL (commit ``e33f207``) the words read 25 cycles
with the testbench's own drift and 26 with larger drift, and bank 3 slipped
once its clock moved more than a period later.

Method
------

``tests/latency/cpnc_latency_monitor.sv`` is bound into the top and compiled
with the locked testbench. It keeps the launch edge of every buffer entry's
word and follows each word to the ``core_clk`` edge that puts it on
``eq_data``. At every rise of ``eq_valid`` it takes the pipeline from the read
register to ``eq_data`` again: after a reset, a delay change or a dropped
alignment from each bank's latest training read, and after invalid words from
each bank's oldest waiting word. It checks that the pipeline is the same for
all four banks and all alignments (17 cycles plus the bank's ``DELAY``) and
that ``eq_valid`` is high exactly when all four banks have a word due. Each
word's latency less its bank's delay is counted as the testbench counts it,
``ceil((output edge - launch edge) / period - 0.001)`` less ``DELAY``.

The monitor also measures how far each word's launch edge lies from its
clock's place at the buffer's latest start. A word whose clock has moved
more than a period (with 1 ps for the testbench's rounding), or that is read
at or after a slip of its buffer, is outside the bound and is counted apart.
It counts the slip flags of the four capture units, and it asserts that
``u_bank0.out_valid`` to ``u_bank3.out_valid`` are equal in every core cycle,
because ``eq_valid`` is now taken from bank 0 alone.

The monitor is tied to the testbench in every run. In the workload runs its
figure for the latest bank's training word must equal ``FIGURE
latency_cycles``. Its output words must equal the testbench's compared words,
except in the resets and delay runs, where the testbench skips the words of a
deliberately broken alignment and the monitor must see at least as many.

``make latency-drift`` (``mk/latency.mk``, ``scripts/latency_drift.py``)
starts every bank clock at nine points of the core period, from 2 ps after
the core clock edge to 2 ps before it. The drift runs are placed through the
testbench's drift law, read from ``tb/cpnc_tb.sv``, so that each clock edge
sits at the planned point when its buffer starts (bank edge 22), and a run
whose measured start is more than 4 ps off fails. With the testbench's
offsets, banks 1 and 3 move twice the drift amplitude (bank 1 earlier, bank 3
later) and banks 0 and 2 the amplitude either way.

.. list-table::
   :header-rows: 1

   * - group
     - runs
     - judged on
   * - fixed phase, no drift
     - workload and deskew at nine points, 18
     - latency at most 24, no slip, every word inside the bound
   * - testbench's drift, 222 ps
     - 18
     - as the fixed phase
   * - bound: drift 444 ps, slides of 888 ps either way
     - 18 and 36
     - as the fixed phase
   * - margin: drift 555 ps, slides of 1,111 ps either way
     - 18 and 36
     - no slip
   * - larger drift, 667 and 889 ps
     - 36
     - not judged; slips, bench failures and latencies over 24 are listed
   * - resets, delay, retrain and dark at 2, 444 and 887 ps, drifts of 222
       and 444 ps
     - 24
     - latency at most 24 for every word inside the bound, in every alignment
   * - dark at the three worst settings of the bound's drift runs
     - 3
     - as the cases, and the output must resume after a dark period

Every run must also end with ``BENCH PASS`` and give all the monitor's
figures. A run that can't start, times out, prints no figure or disagrees
with the testbench fails in every group, the larger drifts included. The
target fails when any such run fails.

Commands
--------

.. code-block:: none

   make latency-drift
   make latency-drift-demo
   make latency-drift LATENCY_DIR=build/latency_bound LATENCY_ARGS="--tests workload --groups bound"

``LATENCY_JOBS`` sets the simulator processes side by side (8 by default).
The whole target, 207 runs, takes about a minute with eight. The table of
every run is ``build/latency_drift/table.csv`` and the summary
``build/latency_drift/summary.json``.

Results
-------

On commit ``d116539``, ``make latency-drift``:

.. code-block:: none

   latency drift: 207 of 207 runs on d116539, start edges [22, 22, 22, 22], limit 24 cycles
     fixed phase (bound): 18 runs, 0 failed, 0 listed, largest 23 cycles inside the bound (23 in all), 0 with a slip
     default drift (bound): 18 runs, 0 failed, 0 listed, largest 24 cycles inside the bound (24 in all), 0 with a slip
     bound (bound): 54 runs, 0 failed, 0 listed, largest 24 cycles inside the bound (24 in all), 0 with a slip
     margin (margin): 54 runs, 0 failed, 0 listed, largest 24 cycles inside the bound (25 in all), 0 with a slip
     larger (record): 36 runs, 0 failed, 24 listed, largest 24 cycles inside the bound (25 in all), 0 with a slip
     cases (case): 24 runs, 5 failed, 0 listed, largest 24 cycles inside the bound (32 in all), 12 with a slip
     wake (wake): 3 runs, 0 failed, 0 listed, largest 24 cycles inside the bound (24 in all), 0 with a slip
   latency drift: FAIL

The whole target was repeated on ``ae556df``, which changes only a comment of
the monitor and this record, and printed the same group lines and failures.

Every run inside the bound reads 24 cycles at most and no slip bit sets, so
the bound and the margin hold. The target fails on five resets runs alone,
which are described under failed runs.

.. list-table:: Drift groups (workload and deskew, nine start points each)
   :header-rows: 1

   * - setting
     - runs
     - largest, inside the bound
     - before rounding
     - largest, all words
     - largest fill
     - clock movement (ps)
     - slips
   * - no drift
     - 18
     - 23
     - 22.999
     - 23
     - 3
     - -1 to 1
     - 0
   * - drift 222 ps
     - 18
     - 24 (8 runs)
     - 23.496
     - 24
     - 4
     - -443 to 444
     - 0
   * - drift 444 ps
     - 18
     - 24 (16 runs)
     - 23.991
     - 24
     - 4
     - -884 to 886
     - 0
   * - slide 888 ps earlier
     - 18
     - 24 (18 runs)
     - 23.997
     - 24
     - 4
     - -889 to 0
     - 0
   * - slide 888 ps later
     - 18
     - 23
     - 22.997
     - 23
     - 3
     - 0 to 889
     - 0
   * - drift 555 ps
     - 18
     - 24
     - 23.998
     - 25
     - 5
     - beyond the bound
     - 0
   * - slide 1,111 ps earlier
     - 18
     - 24
     - 23.998
     - 25
     - 4
     - beyond the bound
     - 0
   * - slide 1,111 ps later
     - 18
     - 23
     - 22.996
     - 23
     - 3
     - beyond the bound
     - 0
   * - drift 667 ps
     - 18
     - 24
     - 23.997
     - 25
     - 4
     - beyond the bound
     - 0
   * - drift 889 ps
     - 18
     - 24
     - 23.999
     - 25
     - 5
     - beyond the bound
     - 0

The latency follows the fill at the read, 22 cycles at a fill of 2, 23 at 3
and 24 at 4. A clock that has moved nearly a period earlier than its start
puts the fill at 4 and reads 23.997 cycles before rounding, so the limit
holds with about 3 ps to spare. A word whose clock has moved more than a
period earlier reads 25, so the bound is exactly what the buffer gives. The
slides later read 23 at most.

.. list-table:: Before and after, largest latency over all words and slips
   :header-rows: 1

   * - setting
     - ``e33f207``
     - ``d116539``
   * - no drift
     - 24
     - 23
   * - drift 222 ps
     - 25
     - 24
   * - drift 444 ps
     - 25
     - 24
   * - slide 800 ps earlier (888 ps after)
     - 25
     - 24
   * - drift 667 ps
     - 26, 8 runs slip
     - 25, no slip
   * - drift 889 ps
     - 26, 16 runs slip
     - 25, no slip

The earlier runs judged no drift bound and slid by 800 ps, so only the
largest figures compare.

.. list-table:: Cases, three start points each, words inside the bound
   :header-rows: 1

   * - case
     - drift (ps)
     - alignments
     - largest
     - largest, all words
     - runs with a slip
     - result
   * - resets
     - 222
     - 6
     - 24
     - 26
     - 3
     - 3 fail
   * - resets
     - 444
     - 6
     - 24
     - 26
     - 3
     - 2 fail
   * - delay
     - 222
     - 3
     - 24
     - 32
     - 3
     - pass
   * - delay
     - 444
     - 3
     - 24
     - 32
     - 3
     - pass
   * - retrain
     - 222 and 444
     - 2
     - 24
     - 24
     - 0
     - pass
   * - dark
     - 222 and 444
     - 5
     - 24
     - 24
     - 0
     - pass

The resets and delay runs slip where the testbench makes them slip, with a
fast run of bank 2's clock, a pause of bank 3's clock and a pause of eight
cycles on bank 2's clock. The words of those clocks after the step, which lie
beyond the bound or after the slip, read up to 26 and 32 cycles and are not
judged. Every new alignment took the same pipeline of 17 cycles on all four
banks, and the monitor reported no error in any of the 24 runs.

Dark channel
------------

The three dark runs play at the bound's worst settings, drift 444 ps started
2, 111 and 222 ps after the core clock edge (23.991, 23.868 and 23.743 cycles
before rounding in the workload runs). Each ends with ``BENCH PASS``, and the
testbench compares every word to the model, so the first words after each
dark period are bit exact. The monitor's first words of each alignment, 2 ps
after the edge:

.. code-block:: none

   run dark: period 0.8889 ns, bank phases 0.884 0.452 0.006 0.443 ns, drift 0.444 ns, slide 0.000 ns, seed 1
   LATENCY align 3 edge 1660 kind resume pipeline 17 17 17 17 delay 24 15 0 27 cycles 23 24 24 23 fill 3 4 4 3
   LATENCY align 5 edge 7611 kind training pipeline 17 17 17 17 delay 10 31 22 0 cycles 23 23 23 23 fill 3 3 3 3
   BENCH PASS

.. list-table:: First words after each dark period, cycles of banks 0 to 3
   :header-rows: 1

   * - start
     - after 40 dark cycles
     - after about 1,000 dark cycles and a core reset
   * - 2 ps
     - 23, 24, 24, 23
     - 23, 23, 23, 23
   * - 111 ps
     - 23, 24, 24, 23
     - 23, 22, 23, 23
   * - 222 ps
     - 23, 24, 24, 23
     - 23, 22, 23, 24

Alignments 2 and 4 resume after single invalid words of one bank and read the
same figures. The 400-cycle dark period of the case ends with no output,
because the testbench resets bank 1 inside it and plays no training word
before the case ends. A scratch run with a probe on ``top_gclk`` at the first
setting showed the top's gated clock stopped for 1,041 core cycles, until edge
7,562, so the channel woke from closed gates 49 cycles before its first word.

Failed runs
-----------

Five resets runs fail on one line of the testbench, after the pause of two
cycles on bank 3's clock:

.. code-block:: none

   ERROR: .../tb/cpnc_tb.sv:205: cycle 6662: STATUS 000000f1: expected aligned 1, trained 1111, slip 1000, skew error 0
   LATENCY align 5 edge 5916 kind training pipeline 17 17 17 17 delay 19 0 36 6 cycles 24 23 23 23 fill 3 3 3 3
   LATENCY slips 0 0 1 0 starts 3 3 3 3

The testbench expects the pause to empty bank 3's buffer and set its slip bit.
With a start at a fill of 3, bank 3 reads at a fill of 3 before the pause,
which two cycles bring down to about 1, so no slip sets. Only the run with drift
444 ps started 444 ps after the edge, and the testbench's default phases with
its drift, leave bank 3 at a fill of 2 there, and they pass. The same case
without drift failed at all five start points tried (2, 222, 444, 667 and
887 ps, one scratch run each). The words of these runs read 24 cycles at most
inside the bound. A pause of two cycles moves the clock 1,778 ps, beyond the
margin, so the specification does not require a slip there. The runs stay in
the target, which fails until the testbench's resets case is brought to the
new start fill.

The 24 listed runs of the larger drifts read 25 cycles on the words whose
clock had moved more than a period earlier, with no slip and ``BENCH PASS``.

Failing cases
-------------

``make latency-drift-demo`` leaves the monitor out of the file list for the
workload runs at 2 and 887 ps of the bound. Every run then fails for want of
the monitor's figures, and the drift runs can't be placed:

.. code-block:: none

   latency drift: 6 of 8 runs on d116539, start edges None, limit 24 cycles
   latency-drift-demo: the runs fail without the monitor, as they must

The same target then binds ``tests/latency/cpnc_valid_fault.sv``, which forces
bank 2's ``out_valid`` low for one cycle of the default workload run. The
testbench passes, because ``eq_valid`` follows bank 0, and the monitor fails
the run (exit 1):

.. code-block:: none

   ERROR: .../tests/latency/cpnc_latency_monitor.sv:385: LATENCY out_valid of the four partitions differ at edge 1125: 1011
   latency-drift-demo: the out_valid rule fails on a dropped word, as it must

The judged target was run once with a limit of 23 in a clone of ``d116539``
(``signoff/cpnc.limits.toml`` edited there, ``make latency-drift``). It failed
with exit 2 from make. All 64 failed runs read 24 cycles, over that limit, and
five of them are the resets runs that fail anyway:

.. code-block:: none

   latency drift: 207 of 207 runs on d116539 with changes, start edges [22, 22, 22, 22], limit 23 cycles
     bound (bound): 54 runs, 34 failed, 0 listed, largest 24 cycles inside the bound (24 in all), 0 with a slip
     FAIL bound: workload drift 0 slide -888 start 2 ps: latency 24 cycles over 23 (0019_workload_d0_s-888_t2.log)
   latency drift: FAIL

Not covered
-----------

- The runs are on the RTL. No netlist was run with the monitor.
- In the simulator's Verilator mode, which sign-off uses for the testbench,
  the monitor was built from the target's file list
  (``tools/unit_bench.sh build`` with ``cpnc_tb`` as the top) and played only
  three runs, the default workload, the dark run at drift 444 ps started 2 ps
  after the edge and the resets run started 444 ps after it. Their ``BENCH``,
  ``slips``, ``check`` and ``largest`` lines equal those of the target.
- The drift is the testbench's triangle and slide. Bank 1 is the only bank
  that moves a whole period earlier and bank 3 the only one that moves a
  period later, the slides move all four clocks together, and no frequency
  offset was tried.
- The cases ran at three start points each. The skew, window, spread and wrap
  runs were not played with the monitor.
- The monitor finds each entry's launch edge by mirroring the capture unit's
  write pointer, and reads its ``running``, ``hold``, ``fill`` and ``slip`` by
  name, so a change of the capture unit must be followed in the monitor. In
  the resets and delay runs it can tie its word count to the testbench's only
  as a lower bound.
- The ``out_valid`` rule holds only in these runs, not in sign-off's
  testbench runs.
