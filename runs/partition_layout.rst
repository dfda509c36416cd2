Partition layout
================

The partition was taken from placement to GDS on commits db3c5a6 to 7c429fe:
scan chains stitched by location after global placement, clock trees, repair at
the slow and fast corners, global and detailed routing, fill and the GDS merge.
Three whole sign-off runs decided the changes below. The flow's own figures are
at SS and FF together, wires estimated up to global routing and extracted at
the end.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - area (um2)
     - utilization
   * - placement
     - +30.9
     - 0
     - +16.3 (ideal clocks)
     - 24,772
     - 3,447.1
     - 54.5%
   * - clock trees
     - +20.8
     - 0
     - +23.7
     - 28,535
     - 3,755.0
     - 59.4%
   * - global route
     - +15.1
     - 0
     - +25.0
     - 28,575
     - 3,761.2
     - 59.5%
   * - final, extracted
     - +29.6
     - 0
     - +2.2
     - 28,575
     - 3,761.2
     - 59.5%

Global routing ends with no edge over its capacity, and detailed routing with no
violation. Scan takes four chains of 592, 783, 782 and 782 flops, and hold repair
at the clock trees adds about 3,700 buffers, most of them on the short scan
hops between neighbouring flops.

Clock trees
-----------

Each clock port has its own tree of LVT BUFx4 to BUFx12 with the skew bounded to
40 ps. core_gclk's tree (2,264 registers) came out a level deeper than core_clk's
(85 registers), 45 ps later on average, although the top feeds both pins at
once. Two BUFx4 at core_clk's root bring the two within 3 ps at placement:

.. code-block:: none

   core_gclk mean arrival less core_clk's: 44.6 ps
   core_gclk mean arrival less core_clk's: 26.8 ps
   core_gclk mean arrival less core_clk's: 2.7 ps

Hold margin
-----------

With a 10 ps hold margin, ports still missed hold by up to 10 ps once the
routed layout was extracted (cor_data into u_corrector.corrections at FF). The
margin is now 25 ps at the tree and at global routing. Sign-off then reads
+20 ps.

Sign-off runs
-------------

The first whole run (build/signoff/bank_full) failed drc and electrical:

.. code-block:: none

   FAIL  drc   fail rule/M4.W.2: 12 of 'Max. vertical width of M4 : 480nm' at (23.38, 51.57) ...
   FAIL  electrical   fail port_buffers: 57 ports meet logic with no buffer or pad between: adc_data[0] ...

Each M4.W.2 marker ran the whole height of the die under an M5 supply strap.
The M3 straps lay under the M5 straps, both north to south, and the grid joined
them by a via stack along their whole overlap, whose M4 is far wider than 480
nm in the direction across M4. The M3 straps were taken out and the M5 straps
joined to the M2 rails directly (an M2 to M5 connection is ignored while M3
straps stand beside them, which left M5 floating). Every port now gets a buffer
at placement.

The second run (bank_full2) failed ir alone:

.. code-block:: none

   FAIL  ir   fail drop/VDD: 0.94111 % (at most 0.5), 5.93 mV at u_corrector.g_lane[0]... (61.884, 96.93)
           note: static, with ideal supplies: VDD over its 5 pin shapes on M5

With one strap of each rail every 10.8 um the 18 nm M2 rails carried the
current too far. The straps are now 2.7 um apart, VDD and VSS by turns, and the
third run (bank_full3) passed every check but record, which needs a row in
runs/signoff.csv:

.. code-block:: none

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=3728.5 wire_length_um=95616 power_mw=10.337 period_ns=0.8889
            setup_slack_ns=0.019127 hold_slack_ns=0.020084

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - VDD drop
     - failed
   * - bank_full
     - +26.5
     - +14.5
     -
     - drc (M4.W.2), electrical (port buffers), mutants, record
   * - bank_full2
     -
     -
     - 0.94%
     - ir, record
   * - bank_full3
     - +19.1
     - +20.1
     - under 0.5%
     - record
   * - bank_full4, recorded
     - +19.1
     - +20.1
     - under 0.5%
     - none (PASS)

A fourth whole run on the same layout with ``--record`` (bank_full4) wrote
runs/signoff.csv and ended ``SIGNOFF PASS cpnc_bank: 26 passed``.

The mutant score of the first run (83%) belongs to the bench and was not
changed here; the later runs passed it. The drc deck ran on 36 of the 77
windows in each run, so markers in the other windows were not looked for.
