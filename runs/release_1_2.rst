Layouts of release 1.2
======================

Release 1.2 holds the latency limit over a bank clock drift of one period
either way (design review row 16, specification chapters Clocks and
Latency). The elastic buffer starts at a fill of three, which costs a cycle,
and two cycles are taken out where a register held a word without working on
it: each buffer entry is written straight from the ADC port, and the
partitions' lane registers drive ``eq_data`` without a second register in the
top. ``act`` leaves from its synchronizer's last stage, and a second pointer
synchronizer on the falling edge of ``core_clk`` reports a late drift before
the buffer runs dry. Both levels were built again from RTL. This record gives
what the layouts of the change called for and the figures that they reached.

Stages that lost a cycle, at placement
--------------------------------------

The two ports whose register went were judged at placement before the
layouts were built again, at SS with scan flops, the clock gates, 5% OCV and
27 ps of setup uncertainty in the constraints, on the placed databases of
``06a3737`` (ideal clocks, wires estimated from the placement):

.. list-table::
   :header-rows: 1

   * - path
     - setup slack
     - hold slack
   * - ``adc_valid`` and ``adc_data`` to the buffer entries and their gates
       (partition)
     - +290.8 ps
     - +36.2 ps
   * - lane registers to ``out_data`` against the partition's 600 ps budget
     - +87.2 ps
     -
   * - partition ports ``out_data`` to ``eq_data`` against the equalizer's
       440 ps (top)
     - +161.0 ps
     -
   * - worst path of the partition, of the top
     - +23.1 ps, -9.6 ps (the latter a top path of the configuration unit)
     -

Both have room, so the layouts were built on.

The falling-edge synchronizer
-----------------------------

The first form of the slip logic used the falling-edge synchronizer's
output directly on the rising edge, which leaves half a cycle. The partition
alone met it, but ``make checks`` on the layouts of ``06a3737`` read its flat
timing 8.5 ps short, because the falling clock edge reaches the flops of the
partition 64 ps later than the rising one:

.. code-block:: none

   Startpoint: u_bank0/u_capture.u_write_gray_falling_sync.stage2[2]$_DFF_N_
   Endpoint: u_bank0/u_capture.slip$_DFFE_PP_
                              -8.5   slack (VIOLATED)

Commit ``7db5625`` hands the synchronizer's output to the rising edge
through a third register, which leaves the slip logic a whole cycle. The
view is then half a cycle older, and the slip rule follows it (data path
chapter, Capture), so the flag still sets at a late drift of one and a half
to two periods. The six falling-edge flops of each partition are not
scanned, because a chain of rising-edge flops cannot shift them, and the
floorplan check counts them apart.

The top strip
-------------

Without its output register the top lost 257 flops and their hold buffers,
and its strip read 46.2% over the strip against the 52% target (``make
checks``, layouts of ``1a44956``). The strip had kept twelve rows for the
tree, repair and hold buffers. Nine of them were taken back (commit
``a414b01``), and the strip reads 52.7%.

The recovery stage's floor
--------------------------

The partition's constraints now carry the top's ``core_gclk`` offset
(``runs/gclk_arrival.rst``), and the recovery stage's floor went from 32 to
12 ps. The layouts of ``7db5625`` then met sign-off, but flat timing read the
cordic paths below the +10 ps aimed at, because it models gate inputs that
switch together, which neither the stage nor sign-off does:

.. code-block:: none

   endpoint (u_bank1/ in flat timing)          partition alone    flat
   u_estimator.u_cordic.y_stage[4][15]/D           +14.6 ps       +6.3 ps

The floor is now 22 ps: the 10 ps aimed at, 2 ps between the stage and
sign-off, and 10 ps for that model (commit ``9877862``).

Results
-------

Whole sign-off runs of both levels and ``make checks`` on the layouts of
``ec73cf1``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (``0b5ecf5``)
     - release 1.2 (``ec73cf1``)
   * - partition, whole sign-off
     - PASS, setup +33.2 ps, hold +17.1 ps
     - PASS, setup +5.0 ps, hold +13.6 ps
   * - top, whole sign-off
     - OPEN, setup +18.5 ps, hold +9.1 ps
     - OPEN, setup +16.5 ps, hold +10.7 ps
   * - top router violations, all at the SRAMs' pin edge
     - 836
     - 836
   * - flat setup at SS, hold at FF
     - +12.0 ps, +6.6 ps
     - +16.6 ps, +10.9 ps
   * - utilization, partition and top strip
     - 58.4%, 49.1%
     - 57.3%, 53.1%
   * - SLVT share, partition before and after the recovery stage
     - 33.7%, 13.7%
     - 23.1%, 14.3%
   * - idle against full load at SS (TT)
     - 9.1% (5.3%)
     - 9.6% (6.0%)

The partition's setup slack at sign-off is its scan inputs' in the
functional mode, into ``core_gclk`` flops whose clock now arrives 22 ps
earlier in the constraints. The top's figures at the SRAM pins and its drop
rest on the SRAM's typical model and are estimates.

Layouts of d1600df
------------------

The flat clock check was given a judgement of the partition's ``core_gclk``
pair against the top that is built, after the layouts above were made. On
them the late edge lay up to 17.3 ps above the pair, so the partition read
some crossings more kindly than flat timing. The pair became a window for
both top trees measured so far and both levels were laid out again
(``d1600df``, ``runs/gclk_arrival.rst``). The release runs were made on these
layouts, and every figure that 1.1 met is still met:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ec73cf1``
     - ``d1600df``
   * - partition sign-off, setup and hold
     - PASS, +5.0 ps, +13.6 ps
     - PASS, +2.3 ps, +9.4 ps
   * - top sign-off, setup and hold
     - OPEN, +16.5 ps, +10.7 ps
     - OPEN, +20.7 ps, +8.5 ps
   * - flat setup at SS, hold at FF
     - +16.6 ps, +10.9 ps
     - +14.9 ps, +8.5 ps
   * - idle against full load at SS (TT)
     - 9.6% (6.0%)
     - 9.4% (5.8%)
   * - SLVT share, partition, top, whole design
     - 14.3%, 3.0%, 12.4%
     - 13.5%, 3.3%, 11.7%
   * - utilization, partition and top strip
     - 57.3%, 53.1%
     - 57.7%, 53.2%
   * - static drop, partition and top
     - 0.27%, 2.28% (estimate)
     - 0.27%, 2.28% (estimate)

Not checked
-----------

- The netlists were not simulated with the latency monitor; the drift runs
  are on the RTL.
- The six falling-edge synchronizer flops of each partition are not in the
  scan chains and are not tested by the scan shift simulation.
- Sign-off's mutant run at the top left the configuration parser's
  ``write_good`` term stuck at 1 (110) uncaught, and no testbench can catch
  it: it was later proved equivalent to the RTL (``runs/mutant_proofs.rst``).
