Top layout
==========

The top was built to GDS on commits 7c429fe and a0fba9e with the routed
partition's views (SS, TT, FF). Detailed routing does not close, so the top is
not signed off, and only slack, electrical and clocks were run
(build/signoff/top_timing1 and top_timing2).

.. list-table::
   :header-rows: 1

   * - run
     - flow WNS (ps)
     - flow hold (ps)
     - router violations
     - sign-off setup (ps)
     - sign-off hold (ps)
     - clock pin slew at TT
   * - first route
     - +45.2
     - -13.7
     - 2,493
     - +1.3
     - +6.7
     - 80.6 ps, 162 pins over 60
   * - clock slew aim 30 ps
     - +64.8
     - -3.4
     - 2,573
     - -1.0
     - +8.4
     - 65.0 ps, 119 pins over 60

Changes that decided the runs:

- The top's tree buffered each bank clock (111 ps), which came on top of the
  ADC inputs' hold at the partitions (-44 ps). The bank clocks are now left to
  the partitions' own trees.
- A port buffer of the top for a south pin stood in the strip, 100 um away, and
  cost 106 ps of ADC setup. Ports wired straight to partition pins are now left
  unbuffered, which sign-off fails (268 ports).
- Global routing overflowed between the first partition and its SRAM (2,121
  nets across 2,059 tracks) with a quarter of the tracks reserved. With 10%
  reserved it closes.

About 1,860 of the router's violations lie on the SRAMs' pin edges (M4 spacing,
end-of-line and cut shorts at y = 125.3 um), half of them against the SRAM
grid's M5 straps. The SRAM's signal pins are 24 nm M4 squares 144 nm apart,
between its supply pins, and turned R90 they can only be reached by vias from
M5. Another 800 lie in the crowded strip (M2 and M4, y 112 to 121 um) and 125 at
the partitions' north pins. Trimming the SRAM grid's M5 straps short of the pin
edge by script cut the SRAMs off the grid and was not kept.
