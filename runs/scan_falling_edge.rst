Scan of the falling-edge flops
==============================

Up to release 1.2 each partition kept ten flops out of its scan chains: the
four flops of its two reset synchronizers, which have an asynchronous reset
that no ASAP7 scan flop has, and the six flops of the falling-edge pointer
synchronizer (``u_capture.u_write_gray_falling_sync.stage1[2:0]`` and
``stage2[2:0]``, DFFLQNx1). The scan stage swapped only DFFHQN for SDFH. A
falling-edge flop placed straight after a rising-edge one in a chain takes
its neighbour's new bit half a cycle after the rising edge, so it holds a
copy of that bit and adds no shift stage.

Change
------

The scan stage swaps DFFLQNx1 to x3 for SDFL of the same drive and threshold
voltage (commit ``3baa682``). SDFL has a QN output like SDFH, so the chain
still inverts at every flop. The stitch stage keeps the falling-edge flops
out of the split by location and puts them as one run into the core chain
that holds the free-running ``core_clk`` flop nearest to them. That flop
must not be a chain's last flop, a synchronizer stage or behind a clock gate.
Between it and the run stands a lock-up latch, DLLx1 named
``scan_lockup_<chain>``, placed beside the first falling-edge flop and
clocked from that flop's clock net. The latch is transparent while
``core_clk`` is low, so it holds the rising-edge flop's bit through the high
phase and the first falling-edge flop takes the bit of the previous cycle.
Each of the six is then a shift stage of its own. The run ends straight in
the next rising-edge flop of the chain, which takes the last falling-edge
flop's bit half a cycle after it changes. The latch does not invert.

The stitch stage's trace follows the latch, and stops the flow on a
falling-edge flop straight after a rising-edge one, on a chain that starts or
ends on a falling-edge flop and on a latch anywhere else or off the clock net
of the flop that it feeds. The chain list gives each flop's clock edge, and a
``latch`` line where the latch stands. The top copies these lines from the
partition's list. The stitch stage also read a first synchronizer stage from
odb's escaped bus names wrongly, so only the one-bit activity synchronizer
was kept off the chain ends (commit ``90ea1b8``). The floorplan check fails
on the same three faults (``88045ca``).

The scan shift simulation reads the edges and latches from the chain list
and expects each chain to shift by its stages: its flops, less one for each
falling-edge flop that follows a rising-edge one without a latch. A figure of
its own counts such flops. It shifts through the real netlist as before
(``2f46296``). Its tests fail on the small partition without its latch (chain
1 delivers 32 of 64 bits) and on a chain list without the latch. ``make
check-scan-lockup-demo`` removes the latch from a copy of the routed
partition and joins its output net to its input, and passes only when
exactly the chains that lost a latch fail (``43ab689``):

.. code-block:: none

   check-scan-lockup-demo: removed the latch driving scan_lockup_2_out from _02883_
   scan cpnc_bank: chain 2 (789 flops, 6 on the falling edge, 789 stages, inverting) bits out as shifted in = 26 of 64, limit 64 of 64: FAIL
   check-scan-lockup-demo: the shift failed on each chain whose lock-up latch was removed, and only there, as it must

Sign-off lists the latch under its allowed latches (``fd7165d``). Its
crossing check needed no entry, because it does not search the shift mode
and in the functional mode the latch and the falling-edge flops' scan inputs
are chain wiring that it does not judge.

Runs
----

The partition was built with ``make final-cpnc_bank gds-cpnc_bank views
PNR_THREADS=4 THREADS=4`` on the flow of ``3baa682`` (later commits change
checks, tests, sign-off's configuration and documents only) and signed off
with ``signoff run signoff/cpnc_bank.toml -j 4 --out
build/signoff_scanlatch/cpnc_bank``. The top was built on it with ``make
final-cpnc gds-cpnc PNR_THREADS=4 THREADS=4`` and signed off with ``signoff
run signoff/cpnc.toml -j 4 --out build/signoff_scanlatch/cpnc``. The project
checks ran with ``CHECK_SIGNOFF_cpnc_bank`` and ``CHECK_SIGNOFF_cpnc`` set to
those folders. The figures before are those of release 1.2 (layouts of
``d1600df``, its release run).

In the partition the run follows ``u_capture.views_agreed`` at position 374
of chain 2, and ends in ``sts_bank_reset`` at position 381. After the clock
tree the latch and the six falling-edge flops hang on one leaf buffer
(``clkbuf_leaf_0_core_clk``). Global placement moved with the new cells, so
every chain was stitched anew. The top's four partition chains ``4b+2`` take
the run, and its own chains kept their lengths.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - after
     - run
   * - partition flops scanned
     - 2,878 of 2,888 (99.65%)
     - 2,884 of 2,888 (99.86%)
     - scan stage log
   * - top's own flops scanned
     - 3,128 of 3,130 (99.94%)
     - 3,128 of 3,130 (99.94%)
     - scan stage log
   * - whole design, flops scanned
     - 14,640 of 14,682 (99.71%)
     - 14,664 of 14,682 (99.88%)
     - scan stage logs
   * - partition chains 0 to 3 (flops)
     - 528, 784, 783, 783
     - 528, 784, 789, 783
     - chain list
   * - longest chain, one load at 100 MHz
     - 784, 7.84 us
     - 789, 7.89 us
     - chain list
   * - scan shift, every chain of both levels
     - pass
     - pass, 64 of 64 bits in each of 20 chains
     - check ``scan``
   * - partition sign-off
     - PASS
     - PASS, 28 passed
     - sign-off
   * - partition setup at SS, hold at FF
     - +2.3 ps, +9.4 ps
     - +1.8 ps, +9.9 ps
     - sign-off ``slack``
   * - partition shift setup at SS
     - +221.3 ps
     - +221.3 ps
     - sign-off ``slack``
   * - partition cells, utilization, SLVT share
     - 27,241, 57.7%, 13.5%
     - 27,220, 57.6%, 12.5%
     - final stage summary
   * - top sign-off
     - OPEN (routing)
     - FAIL (slack, record), routing open
     - sign-off
   * - top setup at SS, hold at FF
     - +20.7 ps, +8.5 ps
     - -2.2 ps, +10.3 ps
     - sign-off ``slack``
   * - flat setup at SS, hold at FF
     - +14.9 ps, +8.5 ps
     - -46.8 ps, +10.3 ps
     - check ``clocks``
   * - idle against full load, SS (TT)
     - 9.4% (5.8%)
     - 9.3% (5.8%)
     - check ``power``

The partition's worst setup path is still a scan input into a ``core_gclk``
flop in the functional mode (``scan_in[2]`` to ``u_corrector.samples[117]``
through four hold buffers), not a path of the run.

Timing through the run
----------------------

The run was timed in OpenSTA on sign-off's netlist and SPEF of the partition
at SS and FF (``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``),
with ``constraints/cpnc_bank.sdc`` read in each mode as sign-off reads it.
Each row is the worst path from one element's clock pin to the next one's
scan input (the latch's D). Sign-off times the same paths in its ``slack``
check and passed them.

.. list-table:: Slack through the run (ps), SS / FF
   :header-rows: 1

   * - link
     - shift setup
     - shift hold
     - functional setup
     - functional hold
   * - ``views_agreed`` to the latch
     - 4,895.5 / 4,931.0
     - 64.7 / 25.1
     - 340.0 / 375.4
     - 64.7 / 25.1
   * - latch to the first falling-edge flop
     - 9,803.1 / 9,894.4
     - 66.5 / 29.3
     - 692.0 / 783.3
     - 66.5 / 29.3
   * - falling-edge flop to falling-edge flop (five links)
     - 9,804.6 to 9,810.3 / 9,896.6 to 9,898.9
     - 73.2 to 78.5 / 31.3 to 33.5
     - 693.5 to 699.2 / 785.5 to 787.8
     - 73.2 to 78.5 / 31.3 to 33.5
   * - last falling-edge flop to ``sts_bank_reset``
     - 4,836.2 / 4,914.1
     - 5,077.5 / 5,023.3
     - 280.7 / 358.6
     - 521.9 / 467.8

The setup slack into the latch is counted to its opening edge, the falling
edge. At SS in the functional mode the latch could still borrow 419.6 ps
beyond that:

.. code-block:: none

   Endpoint: scan_lockup_2 (negative level-sensitive latch clocked by core_clk)
   core_clk nominal pulse width          444.5
   clock latency difference              -14.6
   library setup time                    -10.2
   max time borrow                       419.6
   actual time borrow                      0.0

The hold checks into the latch (against its closing edge, the rising one)
and into the first falling-edge flop (against the falling edge that opens the
latch) are same-edge checks like those between two flops of one edge. The
link out of the run gets half a period of hold and loses half a period of
setup, 444.5 ps in the functional mode.

What failed or was not checked
------------------------------

- The top, rebuilt on the new partition, fails sign-off. Its setup misses
  on three paths from a top scan input to a partition's scan input in the
  functional mode at SS: ``scan_in[14]`` to ``u_bank3/scan_in[2]`` by
  2.2 ps, ``scan_in[9]`` to ``u_bank2/scan_in[1]`` by 2.0 ps and
  ``scan_in[11]`` to ``u_bank2/scan_in[3]`` by 0.5 ps. Release 1.2 met them
  by 42.0, 35.2 and 60.3 ps. The record check fails on the same figure. The
  partition's LEF is unchanged, but its timing views moved by a few ps, and
  the top's placement and repair then buffered these wires across the die
  differently: ``scan_in[14]`` reaches bank 3 after 163 ps of buffers, where
  release 1.2 took 125 ps. The partition's view asks 8.9 ps more setup at
  ``scan_in[2]`` than before, and 3.5 and 0.8 ps less at ``scan_in[1]`` and
  ``scan_in[3]``.
- Flat timing (check ``clocks``) reads -46.8 ps at SS, from ``scan_in[12]``
  into bank 3's first ``bank_clk3`` chain flop, where release 1.2 read
  +41.0 ps. The top's wire takes 243 ps through seven buffers (147 ps through
  four before), and the partition's view, by which the top was repaired,
  gives that path +85.4 ps. Every other figure of the check passed, the
  ``core_gclk`` edges inside the window.
- The top's routing check finds one marker in the strip beside the 836 at the
  SRAMs' pin edge, an M3 corner spacing between ``_03350_`` and ``net5896``
  at (166.2, 110.5) um. The pending row does not describe it.
- None of these top paths reaches the run, and the top was not built again.
  The top's repair judges the scan input wires by the partition's view, which
  hid about 130 ps on ``scan_in[12]``; that is the next work on the top.
- The flow's own final report reads ``scan_out[1]`` of the partition at
  -4.1 ps in the functional mode at SS, where sign-off reads +19.0 ps. The
  flow counts the port budget from another register's clock (134.3 ps of
  insertion against sign-off's 156.4 ps). Repair left the stitch stage's
  ``scan_out_buffer_1`` in that path and hung a functional load behind it.
- No capture cycle, no pattern generation and no fault count were run. The
  shift simulation runs without delays, so it does not show the hold margins
  into and out of the latch, which rest on the timing above.
- ``runs/signoff.csv`` still holds release 1.2's figures.
