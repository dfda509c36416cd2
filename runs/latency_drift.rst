Latency under bank clock drift
==============================

The elastic buffer of each bank fixes its read schedule when it starts after a
reset. From then on the read side takes one entry in every core cycle, so a
word's read cycle no longer follows its bank clock. A clock that later moves
earlier keeps its words longer in the buffer, and one that moves later keeps
them for less time. The testbench measures the latency only at the workload
case's first training word, about 40 cycles after the streams start, and the
phase sweep (``runs/phase_sweep.rst``) holds every clock at a fixed phase. So
neither measured the words that cross the buffer after their clock has moved.

Method
------

``tests/latency/cpnc_latency_monitor.sv`` is bound into the top (``bind
cpnc``) and compiled with the locked testbench. The RTL and the testbench are
unchanged. For every bank the monitor keeps the launch edge of each buffer
entry's word, that is, the bank clock edge before the one at which the input
register takes it, as the testbench's ``training_launch`` does. It reads that
time back when the read register takes the entry, together with the buffer's
fill. From the training word on, every word is followed to the ``core_clk``
edge that puts it on ``eq_data``. The first valid output word fixes the
pipeline from the read register to ``eq_data``, which must be the same for all
four banks (18 cycles plus the bank's ``DELAY``). In every later cycle
``eq_valid`` must be high exactly when all four banks have a word due. Each
word's latency less its bank's delay is counted as the testbench counts it,
``ceil((output edge - launch edge) / period - 0.001)`` less ``DELAY``.

The monitor is tied to the testbench's own figure in every run. In every
workload run the monitor's figure for the latest bank's training word must
equal ``FIGURE latency_cycles``, and in every run the monitor's output words
must equal the testbench's ``words compared``. The read register's valid bit
must agree with the monitor's copy of the read at every edge.

``make latency-drift`` (``mk/latency.mk``, ``scripts/latency_drift.py``) plays
the workload case (6,003 lines) and the deskew case (40,032 lines) with every
bank clock started at nine points of the core period, from 2 ps after the
core clock edge (the worst point of the phase sweep) to 2 ps before it:

- without drift, which also measures each buffer's start edge (bank edge 21),
- with drift amplitudes of 222 ps (the testbench's default), 444, 667 and
  889 ps. The phase plusarg of each bank is set through the testbench's drift
  law, read from ``tb/cpnc_tb.sv``, so that the clock edge sits at the planned
  point when the buffer starts. The monitor measures the start phase of every
  bank, and the script fails a run whose start is more than 4 ps off,
- and sliding 800 ps later or earlier over the run, without drift, from 2 ps
  after and 2 ps before the edge.

That makes 98 runs. The triangles have periods of 6,000, 7,700, 9,100 and
11,300 bank cycles and start at a quarter turn apart, so in the workload runs
banks 0, 1 and 2 turn within the case and bank 3 turns near its end. In
the deskew runs every bank's triangle turns at least seven times. With the
testbench's offsets, bank 1 only moves earlier than its start (by twice the
amplitude), bank 3 only later (by twice the amplitude), and banks 0 and 2 by
the amplitude either way.

Commands
--------

All on commit e33f207, with three runs side by side (about 75 s for the
whole target):

.. code-block:: none

   make latency-drift
   make latency-drift-demo
   make latency-drift LATENCY_DIR=build/latency_drift_small \
     LATENCY_ARGS="--tests workload --drifts 444 --targets 2 887 --slides"
   bash tools/bench_run.sh build/latency_default/workload.log build/latency_drift/files.f +test=workload

The last line is the testbench's default workload run with the monitor. The
table of every run is ``build/latency_drift/table.csv`` and the summary
``build/latency_drift/summary.json``.

Results
-------

.. code-block:: none

   latency drift: 98 of 98 runs, 24 failed, start edges [21, 21, 21, 21]
   latency drift: largest 26 cycles less the alignment delay (limit 24), 62 of 98 measured runs over it
   latency drift: FAIL

The largest latency is 26 cycles less the alignment delay, two over the
specification's 24. Without drift every word of every run reads 24, as in the
phase sweep. With drift the figure follows the buffer's fill at the read, one
cycle per entry:

.. list-table::
   :header-rows: 1

   * - runs
     - largest latency (cycles)
     - runs over 24
     - runs failed
   * - 18 without drift
     - 24
     - 0
     - 0
   * - 4 sliding 800 ps earlier
     - 25
     - 2
     - 0
   * - 4 sliding 800 ps later
     - 24
     - 0
     - 0
   * - 18 with drift 222 ps
     - 25
     - 8
     - 0
   * - 18 with drift 444 ps
     - 25
     - 16
     - 0
   * - 18 with drift 667 ps
     - 26
     - 18
     - 8
   * - 18 with drift 889 ps
     - 26
     - 18
     - 16

.. list-table:: Words of all 98 runs by fill at the read and latency less the delay
   :header-rows: 1

   * - fill (entries)
     - 22 cycles
     - 23 cycles
     - 24 cycles
     - 25 cycles
     - 26 cycles
   * - 0
     - 148,230
     - 137
     -
     -
     -
   * - 1
     - 98
     - 1,466,846
     - 923
     -
     -
   * - 2
     -
     - 1,797
     - 5,706,198
     - 1,225
     -
   * - 3
     -
     -
     - 2,872
     - 1,527,556
     - 241
   * - 4
     -
     -
     -
     - 546
     - 138,947

The few words one cycle off their fill are read in the cycle in which the
synchronized pointer and the launch edge pass a core clock edge at different
reads.

The worst points, each the largest of the four banks (the exact figure is
before rounding):

.. list-table::
   :header-rows: 1

   * - run
     - phases (ps)
     - latency of banks 0 to 3
     - exact, bank 1
     - largest fill
     - result
   * - workload, drift 889 ps, start 2 ps after
     - 878, 12, 10, 884
     - 26, 26, 25, 24
     - 25.986
     - 4
     - pass
   * - deskew, drift 889 ps, start 2 ps after
     - 878, 12, 10, 884
     - 26, 26, 25, 25
     - 25.986
     - 4
     - pass
   * - workload, drift 889 ps, start 111 ps after
     - 99, 121, 119, 104
     - 25, 26, 25, 24
     - 25.864
     - 4
     - fail (slip)
   * - workload, drift 667 ps, start 2 ps after
     - 882, 231, 8, 664
     - 25, 26, 25, 24
     - 25.490
     - 4
     - pass
   * - workload, drift 222 ps, start 2 ps after
     - 888, 671, 4, 222
     - 25, 25, 25, 24
     - 24.495
     - 3
     - pass

Bank 1 of the first run, which starts 3 ps after the core clock edge and
moves two periods earlier:

.. code-block:: none

   run workload: period 0.8889 ns, bank phases 0.878 0.012 0.010 0.884 ns, drift 0.889 ns, slide 0.000 ns, seed 1
   LATENCY first_word bank 2 cycles 25 output 114.668 period 0.88890
   FIGURE latency_cycles 25
   LATENCY start bank 1 edge 27 launch 18.670 phase_ps 3.1
   LATENCY bank 1 words 5960 delay 3 fill 3 4 cycles 25 26 exact 24.0380 25.9864
   LATENCY worst bank 1 cycles 26 launch 1737.798 phase_ps 887.6 output_edge 1983 fill 4

The testbench's own figure is over the limit too. At the start point 2 ps
after the edge, every workload run with drift prints ``FIGURE latency_cycles
25``, because the latest bank has already moved earlier than its start by its
training word. The unchanged testbench without the monitor, run through
``tools/bench_run.sh`` with the phase sweep's file list, gives the same:

.. code-block:: none

   +test=workload +phase0=888 +phase1=671 +phase2=4 +phase3=222 +drift_ps=222 +slide_ps=0 +seed=1
   FIGURE latency_cycles 25
   BENCH PASS

At its default phases (0, 310, 555 and 777 ps) and drift, the workload run
that sign-off plays prints 24, but its bank 0 starts 3 ps after the core clock
edge and its words read 25 cycles from bank cycle 3,000 on (2,986 of its
5,960 words):

.. code-block:: none

   LATENCY first_word bank 2 cycles 24 output 112.001 period 0.88890
   FIGURE latency_cycles 24
   LATENCY bank 0 words 5960 delay 0 fill 2 3 cycles 24 25 exact 23.7496 24.2502
   LATENCY worst bank 0 cycles 25 launch 2672.921 phase_ps 887.6 output_edge 3031 fill 3

The monitor agreed with the testbench in every run: the first-word figure in
all 49 workload runs, the output word count in all 98, and the pipeline of 18
cycles on all four banks, with no cycle in which ``eq_valid`` differed from
the words due.

Failed runs
-----------

24 runs fail, each on one line of the testbench, the slip bit of bank 3 at the
end (and of bank 2 as well in the deskew run with drift 889 ps started 2 ps
before the edge):

.. code-block:: none

   ERROR: .../tb/cpnc_tb.sv:205: cycle 6473: STATUS 000008f1: expected aligned 1, trained 1111, slip 0000, skew error 0
   LATENCY bank 3 words 5960 delay 2 fill 0 2 cycles 22 24 exact 21.8823 23.8466

They are the runs with drift 667 ps started 556 ps or more after the core
clock edge and those with drift 889 ps started 111 ps or more after it. In
each, bank 3 moves later than its start by more than the buffer holds, and a
read sees a fill of 0. Every bank that slipped has a word under 22 cycles
before rounding (21.993 at most), and no bank of a passing run has one (22.005
at least). The buffer therefore takes a clock that moves later than its start
by one period and the part of a period by which its start lay after the core
clock edge. Moving earlier, the runs reached a fill of 4 and 26 cycles without
a slip, and a fill of 6 would set it. The testbench found no other error in
the failed runs, so every word still matched the model. These runs stay in the
target, so ``make latency-drift`` fails until the buffer or the drift that the
chip is allowed changes.

Failing case
------------

``make latency-drift-demo`` leaves the monitor out of the file list. The
fixed-phase runs then fail for want of the monitor's figures, so the drift
runs can't be placed and count as missing:

.. code-block:: none

   latency drift: 2 of 4 runs, 2 failed, start edges None
     FAIL workload drift 0 slide 0 phases (2, 2, 2, 2): no LATENCY figure for first_word, check, largest, bank 0, bank 1, bank 2, bank 3, start 0, start 1, start 2, start 3 (...)
   latency drift: FAIL
   latency-drift-demo: the runs fail without the monitor, as they must

The same four runs with the monitor (the third command above) are all
measured and reach 25 cycles at drift 444 ps, so that the target fails on the
limit alone (``1 of 4 measured runs over it``, exit 2 from make).

Not covered
-----------

- The runs are on the RTL. The routed netlist was not run with the monitor.
- Only the workload and deskew cases run. The monitor takes the pipeline once
  per run and expects a single alignment, so the runs with resets, delay
  changes or retraining are not measured.
- The drift is the testbench's triangle with its fixed periods and starting
  points, so bank 1 is the only bank that moves two amplitudes earlier and
  bank 3 the only one that moves two amplitudes later. A drift of more than
  one period earlier than the start, or a frequency offset, was not tried.
- The monitor mirrors the capture unit's write pointer to find each entry's
  launch edge. A change in the capture unit's entry order must be followed in
  the monitor, and the first-word comparison with the testbench would show
  it.
- The bound monitor was also built with Verilator 5.046 (``--binary
  --timing``), the simulator that sign-off runs the testbench in, from
  ``build/latency_drift/files.f``. Only two workload runs were played there,
  at the default settings and at the first worst point. Both printed the same
  ``FIGURE`` and ``LATENCY`` lines as in the target, except that one printed
  start phase differs by 0.1 ps.
- Each run's compile step takes more than one core, so three runs side by
  side keep about four cores busy.

The RTL of release 1.0.1 (``rtl/`` of commit ``1719950`` in a clone of
``e33f207``, before the bank-side clock gates) gives the same figures in a
short set (``LATENCY_ARGS="--tests workload deskew --drifts 222 --targets 2
887 --slides"``): 24 cycles without drift and 25 with drift of 222 ps, in 2 of
8 runs, with every buffer starting one bank edge earlier (edge 20). The miss
is therefore not new with the gates.

The pending entries ``latency_drift`` and ``drift_slip`` give the measured
figures.
