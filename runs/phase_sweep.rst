Phase sweep
===========

Release 1.0 had its latency measured at one set of bank clock phases and its
deskew at two. ``make phase-sweep`` runs the released testbench on the RTL at
every phase that matters, with eight simulator processes of one thread each,
and writes ``build/phase_sweep/table.csv`` with one line a run and
``summary.json``. The run below is on commit ce06bd9, whose RTL, testbench
and cases are those of release 1.0. It took about three minutes.

.. code-block:: none

   phase sweep: 1008 latency points, latency 24.0 to 24.0 cycles (limit 24), 0 flips, 258 deskew runs, 0 failed
   phase sweep: pass

Latency
-------

Each latency point is the workload run with ``+drift_ps=0``, so each bank
clock keeps its phase through the run. One bank's phase is stepped over the
core period in 32 steps of 27 or 28 ps while the other three stay at the
testbench's default phases (0, 310, 555 and 777 ps) or at the phases of
random seeds 1, 2 and 3 (137, 582, 867, 821; 883, 869, 57, 93; 243, 606, 557,
133). Four banks over four phase sets give 16 lines and 512 points. Bank 2 is
the latest bank of the workload case, so its lines sweep the bank whose
alignment delay is 0. On every line a search in 2 ps steps covers the 60 ps
round the core clock edge (496 more points), and a change of the figure
between two points would have started another such search.

.. list-table::
   :header-rows: 1

   * - points
     - latency (cycles)
     - flips
   * - 512 coarse, 496 at the core clock edge
     - 24 at every point
     - none

The figure does not change with phase. A later bank clock delivers its
training word later, and the word leaves the elastic buffer one cycle later
exactly when the bank clock edge passes the core clock edge. That is also
where the count from the bank clock edge, rounded up, gains a cycle, so the
two effects cancel at any fixed phase, including 2 ps on either side of the
edge and on it.

Deskew
------

The deskew case was written again for eight seeds (101 to 108) by the case
generator with the deskew stimulus and other skews: one bank 32 cycles
behind the earliest and the other two at random, in the bank order of the
seed, with the seed's data.

.. list-table::
   :header-rows: 1

   * - seed
     - skews of banks 0 to 3 (cycles)
     - runs
     - result
   * - 101
     - 0, 2, 15, 32
     - 32
     - pass
   * - 102
     - 0, 18, 6, 32
     - 32
     - pass
   * - 103
     - 32, 0, 23, 3
     - 32
     - pass
   * - 104
     - 11, 0, 32, 13
     - 32
     - pass
   * - 105
     - 32, 0, 1, 31
     - 32
     - pass
   * - 106
     - 2, 32, 0, 31
     - 32
     - pass
   * - 107
     - 0, 25, 16, 32
     - 32
     - pass
   * - 108
     - 32, 22, 29, 0
     - 32
     - pass

With no flip point, each case ran at the 32 worst points nearest the core
clock edge, one 2 ps after and one 2 ps before it on each of the 16 lines
(for example 2, 310, 555, 777 and 887, 310, 555, 777 ps). Each run plays
40,032 lines with no drift and compares 39,936 words across two training
words. All 256 match the model bit for bit and end with no slip.

Two more runs play the committed deskew case from 0, 310, 555 and 777 ps with
every bank clock sliding 800 ps over the run: later (``+slide_ps=800``, banks
1, 2 and 3 cross a core clock edge) and earlier (``+slide_ps=-800``, all four
cross). Both pass with no slip.

Failing case
------------

``make phase-sweep-demo`` copies the workload case with one hex digit of
expected word 99 changed and sweeps bank 2 over the default phases. All 32
runs fail and the sweep exits 1:

.. code-block:: none

   ERROR: .../tb/cpnc_tb.sv:205: cycle 226: word 99 of case workload differs: expected ...fdf0, seen ...fdfd
   FAIL latency bank 2 over fixed phases (0, 310, 0, 777): exit 1, last line 'BENCH FAIL'
   phase-sweep-demo: the sweep fails the doctored case, as it must

Release 1.2
-----------

The capture unit of release 1.2 (commit ``12f3d1c`` and later) starts its
buffer at a fill of three, writes its entries straight from the ADC port, and
lets the partitions' lane registers drive ``eq_data``. The specification
(Latency) gives it a nominal 23 cycles, the largest over the start phase.
``make phase-sweep`` ran on ``06a3737``, which carries that design change,
with the same points and seeds as above, and took about three minutes:

.. code-block:: none

   phase sweep: 1008 latency points, latency 23.0 to 23.0 cycles (limit 24), 0 flips, 258 deskew runs, 0 failed
   phase sweep: pass

The sweep on ``9877862``, after the falling-edge synchronizer's output was
handed to the rising edge, printed the same two lines.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 (``ce06bd9``)
     - release 1.2 (``06a3737``)
   * - latency at 512 coarse points and 496 at the core clock edge
     - 24 at every point
     - 23 at every point
   * - flips
     - none
     - none
   * - deskew, eight seeds at 32 points each
     - 256 pass
     - 256 pass, 39,936 words compared in each
   * - deskew, 800 ps slides later and earlier
     - 2 pass, from 0, 310, 555 and 777 ps
     - 2 pass, from 2, 310, 555 and 777 ps
   * - slips
     - none
     - none

The figure is one cycle lower at every point and still does not change with
phase, so the fixed-phase latency has one cycle of margin against the
specification's limit of 24. The latency while the bank clocks drift is
measured by ``make latency-drift`` (``runs/latency_drift.rst``).

Not covered
-----------

- A bank clock that drifts between the start of its elastic buffer and the
  training word. The testbench measures latency only at the first training
  word of the workload case, 40 cycles after the streams start, and a drift
  large enough to move the phase by then makes the run fail on slips. By
  reasoning, a clock that moves earlier by up to one period after its buffer
  started raises the fill from two entries to three, and the latency then
  reads 25 cycles. This stands as ``latency_drift`` in the sign-off
  configuration's pending list.
- The sweep runs on the RTL only. Sign-off's gate-level runs cover the routed
  netlist at the testbench's two deskew phase sets.
- Phases are whole picoseconds, as the testbench takes them.
