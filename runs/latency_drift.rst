Latency under bank clock drift
==============================

The elastic buffer of each bank fixes its read schedule when it starts after a
reset. From then on the read side takes one entry in every core cycle, so a
bank clock that moves earlier than its phase at the start keeps its words
longer in the buffer, and one that moves later keeps them for less time. The
specification (Clocks, Bank clock drift) lets each bank clock move up to one
core period (888.9 ps) either way from its phase at its buffer's start. Within
that bound every word's latency less the alignment delay must be at most 24
cycles, no slip bit may set and the output must be bit exact, and the buffer
must stay free of slips to 1,111 ps either way.

This record covers the capture unit of release 1.2 (commit ``12f3d1c`` and
later), as the data path chapter (Capture) describes it. The buffer is written
straight from the ADC port and starts reading at a synchronized fill of three,
``act`` leaves from its synchronizer, the partitions' lane registers drive
``eq_data``, and a second Gray pointer synchronizer on the falling edge of
``core_clk`` sets the slip flag at a late drift of one and a half to two
periods.

Method
------

``tests/latency/cpnc_latency_monitor.sv`` is bound into the top and compiled
with the testbench. It keeps the launch edge of every buffer entry's word and
follows each word to the ``core_clk`` edge that puts it on ``eq_data``. At
every rise of ``eq_valid`` it takes the pipeline again, after a reset, a delay
change or a dropped alignment from each bank's latest training read, and after
invalid words from each bank's oldest waiting word. It checks that the
pipeline is 17 cycles plus the bank's ``DELAY`` on all four banks, and it
counts each word as the testbench does, ``ceil((output edge - launch edge) /
period - 0.001)`` less ``DELAY``. A word whose clock has moved more than a
period from its place at the buffer's latest start, or that is read at or
after a slip, is beyond the bound and is counted apart. The monitor also
counts the slip flags and asserts that the four partitions' ``out_valid`` are
equal in every core cycle, because ``eq_valid`` is taken from bank 0.

``make latency-drift`` (``mk/latency.mk``, ``scripts/latency_drift.py``)
places every bank clock at nine start points of the core period, from 2 ps
after the core clock edge to 2 ps before it, through the testbench's drift law
(banks 1 and 3 move twice the drift amplitude, bank 1 earlier and bank 3
later). The groups and their judgement are these:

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
     - 54
     - as the fixed phase
   * - margin: drift 555 ps, slides of 1,111 ps either way
     - 54
     - no slip
   * - larger drift, 667 and 889 ps
     - 36
     - not judged, misses are listed
   * - resets, delay, retrain and dark at 2, 444 and 887 ps, drifts of 222
       and 444 ps
     - 24
     - latency at most 24 for every word inside the bound, in every alignment
   * - dark at the three worst settings of the bound
     - 3
     - as the cases, and the output must resume after each dark period

Every run must also end with ``BENCH PASS`` and print all the monitor's
figures, except in the larger drifts. The target fails on any failed run.

Results
-------

``make latency-drift LATENCY_JOBS=6`` was run twice on ``06a3737``, in two
checkouts, and passed in about two minutes each time. Both printed the lines
below, and their ``table.csv`` and ``summary.json`` differ only in the
checkout's path. Commit ``7db5625`` then handed the falling-edge synchronizer's
output to the rising edge through a third register, which makes its view half
a cycle older and changes the slip rule to match. The whole target on
``7db5625`` printed the same group lines and passed.

.. code-block:: none

   latency drift: 207 of 207 runs on 06a3737, start edges [22, 22, 22, 22], limit 24 cycles
     fixed phase (bound): 18 runs, 0 failed, 0 listed, largest 23 cycles inside the bound (23 in all), 0 with a slip
     default drift (bound): 18 runs, 0 failed, 0 listed, largest 24 cycles inside the bound (24 in all), 0 with a slip
     bound (bound): 54 runs, 0 failed, 0 listed, largest 24 cycles inside the bound (24 in all), 0 with a slip
     margin (margin): 54 runs, 0 failed, 0 listed, largest 24 cycles inside the bound (25 in all), 0 with a slip
     larger (record): 36 runs, 0 failed, 26 listed, largest 24 cycles inside the bound (25 in all), 14 with a slip
     cases (case): 24 runs, 0 failed, 0 listed, largest 24 cycles inside the bound (32 in all), 12 with a slip
     wake (wake): 3 runs, 0 failed, 0 listed, largest 24 cycles inside the bound (24 in all), 0 with a slip
   latency drift: PASS

.. list-table:: Drift settings on 06a3737 (workload and deskew, nine start points each)
   :header-rows: 1

   * - setting
     - runs
     - largest, inside the bound
     - before rounding
     - largest, all words
     - largest fill
     - runs with a slip
   * - no drift
     - 18
     - 23
     - 22.9989
     - 23
     - 3
     - 0
   * - drift 222 ps
     - 18
     - 24 (8 runs)
     - 23.4956
     - 24
     - 4
     - 0
   * - drift 444 ps
     - 18
     - 24 (16 runs)
     - 23.9907
     - 24
     - 4
     - 0
   * - slide 888 ps earlier
     - 18
     - 24 (18 runs)
     - 23.9972
     - 24
     - 4
     - 0
   * - slide 888 ps later
     - 18
     - 23
     - 22.9966
     - 23
     - 3
     - 0
   * - drift 555 ps
     - 18
     - 24
     - 23.9985
     - 25 (4 runs)
     - 5
     - 0
   * - slide 1,111 ps earlier
     - 18
     - 24
     - 23.9985
     - 25 (4 runs)
     - 4
     - 0
   * - slide 1,111 ps later
     - 18
     - 23
     - 22.9961
     - 23
     - 3
     - 0
   * - drift 667 ps
     - 18
     - 24
     - 23.9974
     - 25 (8 runs)
     - 4
     - 0
   * - drift 889 ps
     - 18
     - 24
     - 23.9994
     - 25 (16 runs)
     - 5
     - 14

The latency follows the fill at the read, 22 cycles at a fill of 2, 23 at 3
and 24 at 4. The worst word of the judged groups reads 23.9972 cycles before
rounding, on bank 0 of the workload run that slides 888 ps earlier from 2 ps
after the edge, where the clock had moved 888.6 ps earlier than its start
(``0019_workload_d0_s-888_t2.log``):

.. code-block:: none

   LATENCY bank 0 words 5960 delay 1 fill 4 4 cycles 24 24 exact 23.0050 23.9972 moved -888.6 0.0
   LATENCY slips 0 0 0 0 starts 1 1 1 1

The limit therefore holds with about 3 ps to spare at the bound. A word whose
clock has moved more than a period earlier reads 25, so the bound is what the
buffer gives and no more. Inside the bound the largest figure before rounding
over all 207 runs is 23.9994 cycles (drift 889 ps from 2 ps, bank 0).

Beyond the bound
~~~~~~~~~~~~~~~~

The 26 listed runs of the larger drifts are these. None of them failed the
target, which does not judge them.

.. list-table::
   :header-rows: 1

   * - drift
     - start points (ps)
     - runs
     - largest, all words
     - slip
     - testbench
   * - 667 ps
     - 2, 111, 222, 333
     - 8
     - 25
     - none
     - ``BENCH PASS``
   * - 667 ps
     - 444 to 887
     - 10, not listed
     - 24
     - none
     - ``BENCH PASS``
   * - 889 ps
     - 2, 444
     - 4
     - 25
     - none
     - ``BENCH PASS``
   * - 889 ps
     - 111, 222, 333, 556, 667, 778
     - 12
     - 25
     - bank 3
     - ``BENCH FAIL``, slip not expected
   * - 889 ps
     - 887
     - 2
     - 24
     - bank 3
     - ``BENCH FAIL``, slip not expected

Every 25 is read on a word beyond the bound, whose clock had moved more than a
period earlier. At drift 667 ps only bank 1's clock moves that far. At drift 889 ps bank 3's clock moves up to 1,771 ps
(1.99 periods) later than its start by the testbench's drift law, and its
slip flag sets at 7 of the 9 start points. The testbench expects no slip in
these runs and fails them:

.. code-block:: none

   ERROR: .../tb/cpnc_tb.sv:205: cycle 6473: STATUS 000008f1: expected aligned 1, trained 1111, slip 0000, skew error 0
   not judged larger: workload drift 889 slide 0 start 111 ps: BENCH FAIL (...); slip on bank 3; latency 25 cycles over 24, 6311 words beyond the drift bound (0155_workload_d889_s0_t111.log)

Cases
~~~~~

.. list-table:: Cases on 06a3737, three start points each, words inside the bound
   :header-rows: 1

   * - case
     - drift (ps)
     - alignments
     - largest
     - largest, all words
     - slip flags set
     - result
   * - resets
     - 222 and 444
     - 6
     - 24
     - 26
     - banks 2 and 3, all 6 runs
     - pass
   * - delay
     - 222 and 444
     - 3
     - 24
     - 32
     - bank 2, all 6 runs
     - pass
   * - retrain
     - 222 and 444
     - 2
     - 24
     - 24
     - none
     - pass
   * - dark
     - 222 and 444
     - 5
     - 24
     - 24
     - none
     - pass

The resets and delay runs slip where the testbench makes them slip, with a
fast run of bank 2's clock, a pause of two cycles on bank 3's clock and a
pause of eight cycles on bank 2's clock. Their words after the step lie beyond
the bound or after the slip, read up to 26 and 32 cycles, and are not judged.
Every new alignment took the pipeline of 17 cycles on all four banks, and the
monitor reported no error in any of the 24 runs.

The resets case was also played with the same phase on all four banks, at 2,
444 and 887 ps, once without drift and once with the testbench's drift of
222 ps, through ``tools/bench_run.sh`` with the target's file list
(``build/latency_drift/files.f``) on ``06a3737``:

.. code-block:: none

   bash tools/bench_run.sh LOG build/latency_drift/files.f +test=resets \
       +phase0=P +phase1=P +phase2=P +phase3=P +drift_ps=0 +slide_ps=0 +seed=1

.. list-table::
   :header-rows: 1

   * - phases (ps)
     - drift (ps)
     - alignments
     - largest, inside the bound
     - largest, all words
     - slip flags
     - result
   * - 2
     - 0
     - 6
     - 24
     - 26
     - 0 0 1 1
     - ``BENCH PASS``
   * - 444
     - 0
     - 6
     - 24
     - 26
     - 0 0 1 1
     - ``BENCH PASS``
   * - 887
     - 0
     - 6
     - 24
     - 26
     - 0 0 1 1
     - ``BENCH PASS``
   * - 2, 444, 887
     - 222
     - 6
     - 24
     - 26
     - 0 0 1 1
     - ``BENCH PASS``, each

All six runs set bank 3's slip flag after its two-cycle pause, as the
testbench expects, and the monitor reported no pipeline, port or valid error.
Without drift the first words of every alignment read 23 cycles on all four
banks at all three phases.

Dark channel
~~~~~~~~~~~~

The three wake runs play the dark case at the bound's worst settings, drift
444 ps started 2, 111 and 222 ps after the core clock edge (23.991, 23.868
and 23.743 cycles before rounding in the workload runs). Each ends with
``BENCH PASS``, and the testbench compares every word with the model, so the
first words after each dark period are bit exact.

.. code-block:: none

   run dark: period 0.8889 ns, bank phases 0.884 0.452 0.006 0.443 ns, drift 0.444 ns, slide 0.000 ns, seed 1
   LATENCY align 3 edge 1660 kind resume pipeline 17 17 17 17 delay 24 15 0 27 cycles 23 24 24 23 fill 3 4 4 3
   LATENCY align 5 edge 7611 kind training pipeline 17 17 17 17 delay 10 31 22 0 cycles 23 23 23 23 fill 3 3 3 3
   BENCH PASS

.. list-table:: First words after each dark period on 06a3737, cycles of banks 0 to 3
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

History
-------

On ``e33f207`` each word's latency was 22 cycles plus the fill at the read,
and the buffer started at a fill of two. A clock that moved earlier after the
start raised the fill, so the words read 25 cycles with the testbench's own
drift and 26 with drifts of 667 and 889 ps, and bank 3 slipped once its clock
moved later than its start by a period plus its start offset. Release 1.2
starts the buffer at a fill of three, which adds a cycle, and takes two cycles
out elsewhere. Each entry is written straight from the ADC port, and the
partitions' lane registers drive ``eq_data`` without a second register in the
top. The latency less the delay is then 23 cycles nominal and 24 at a clock
one period earlier.

That fix was first run without the falling-edge synchronizer (``d116539``,
and again on ``ae556df``). Every word inside the bound read 24 cycles at most,
but five resets runs failed, because the testbench expects the two-cycle pause
of bank 3's clock to slip its buffer. From a fill of three the buffer runs dry
only after two periods plus the clock's start offset, so no slip bit set where
bank 3's clock had not yet drifted past that offset:

.. code-block:: none

   ERROR: .../tb/cpnc_tb.sv:205: cycle 6662: STATUS 000000f1: expected aligned 1, trained 1111, slip 1000, skew error 0
   latency drift: FAIL

Commit ``12f3d1c`` added the second pointer synchronizer on the falling edge
of ``core_clk``, whose view of the fill is half a cycle newer, so the slip
flag sets at a late drift of one and a half to two periods. The testbench was
not changed. On ``06a3737`` all 24 case runs pass and bank 3 slips in every
resets run.

.. list-table:: Before and after, largest latency over all words, slips and failed runs
   :header-rows: 1

   * - setting
     - ``e33f207``
     - ``d116539``
     - ``06a3737``
   * - no drift
     - 24
     - 23
     - 23
   * - drift 222 ps
     - 25
     - 24
     - 24
   * - drift 444 ps
     - 25
     - 24
     - 24
   * - slide 800 ps earlier (888 ps since ``d116539``)
     - 25
     - 24
     - 24
   * - drift 667 ps
     - 26, 8 runs slip
     - 25, no slip
     - 25, no slip
   * - drift 889 ps
     - 26, 16 runs slip
     - 25, no slip
     - 25, 14 runs slip on bank 3
   * - resets case, 6 runs
     - not run
     - 5 fail, bank 3 does not slip
     - pass, bank 3 slips

The runs of ``e33f207`` judged no drift bound and slid by 800 ps, so only the
largest figures compare. The slips of ``06a3737`` at drift 889 ps are the
flag's report of a late drift short of two periods, which comes before the
buffer can run dry.

Failing cases
-------------

``make latency-drift-demo LATENCY_JOBS=6`` on ``06a3737`` exits 0 because
both of its failures appear. It first plays the workload runs at 2 and 887 ps
of the fixed-phase and bound groups with the monitor left out of the file
list. All six runs fail for want of the monitor's figures, and the two drift
runs can't be placed:

.. code-block:: none

   latency drift: 6 of 8 runs on 06a3737, start edges None, limit 24 cycles
     FAIL bound: workload drift 0 slide -888 start 2 ps: no LATENCY figure for first_word, check, largest, slips, ...
   latency drift: FAIL
   latency-drift-demo: the runs fail without the monitor, as they must

It then binds ``tests/latency/cpnc_valid_fault.sv``, which forces bank 2's
``out_valid`` low for one cycle of the default workload run. The testbench
prints ``BENCH PASS``, because ``eq_valid`` follows bank 0, and the monitor
fails the run:

.. code-block:: none

   ERROR: .../tests/latency/cpnc_latency_monitor.sv:385: LATENCY out_valid of the four partitions differ at edge 1125: 1011
   latency-drift-demo: the out_valid rule fails on a dropped word, as it must

The judged target was run once with a limit of 23 in a clone of ``d116539``,
with ``signoff/cpnc.limits.toml`` edited there. It failed with exit 2 from
make, and all 64 failed runs read 24 cycles, among them the five resets runs
that failed anyway. That run was not repeated on ``06a3737``.

.. code-block:: none

   latency drift: 207 of 207 runs on d116539 with changes, start edges [22, 22, 22, 22], limit 23 cycles
     bound (bound): 54 runs, 34 failed, 0 listed, largest 24 cycles inside the bound (24 in all), 0 with a slip
   latency drift: FAIL

Not covered
-----------

- The runs are on the RTL. No netlist was run with the monitor.
- In the simulator's Verilator mode the monitor was built from the target's
  file list on ``06a3737`` (``tools/unit_bench.sh build`` with ``cpnc_tb`` as
  the top and the cell model given once) and played two runs. The default
  workload printed ``FIGURE latency_cycles 23``, no slip and largest 24, and
  the resets run at 444 ps without drift printed the same ``slips``,
  ``check`` and ``largest`` lines as in four states.
- The drift is the testbench's triangle and slide. Bank 1 is the only bank
  that moves a whole period earlier and bank 3 the only one that moves a
  period later, the slides move all four clocks together, and no frequency
  offset was tried.
- The late drift at which the slip flag sets was not measured. At drift
  889 ps bank 3 reaches 1.99 periods and its flag did not set from the start
  points 2 and 444 ps, which the specification's range of one and a half to
  two periods allows but does not test.
- The cases ran at three start points each. The skew, window, spread and wrap
  runs were not played with the monitor.
- The monitor mirrors the capture unit's write pointer and reads its
  ``running``, ``hold``, ``fill`` and ``slip`` by name, so a change of the
  capture unit must be followed in the monitor. In the resets and delay runs
  it can tie its word count to the testbench's only as a lower bound.
- The ``out_valid`` rule holds only in these runs, not in sign-off's
  testbench runs.
- The rows ``latency_drift`` and ``drift_slip`` of ``signoff/pending`` still
  give the figures of ``e33f207``, which these runs no longer show.
