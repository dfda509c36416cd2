Release 1.3.4: the top laid out again
=====================================

Release 1.3.4 makes the deskew's aligned state take only fresh training words
(``runs/realign.rst``). Three changes in ``cpnc_deskew`` carry it: the set
term is masked in the cycle after ``delay_changed``, a bank's training flags
beside its SRAM are cleared while its ``bank_reset`` is high, and they read as
zero at the lead read meanwhile. The clear reaches the next-state logic of all
512 flag flops. Release 1.3's top holds 402 spare cells, 362 gates and 18
flops in 20 clusters (``doc/spares_cpnc.rst``), placed for changes of a few
cells, so a metal-only change cannot carry 512 new next-state terms, and the
top is laid out again from the patched RTL.

Run
---

``make eco-deskew`` (``mk/eco4_run.mk``) runs every stage of the top's flow, with
the base's scripts and settings, in ``build/eco4_flow`` on the copy of
``make eco4-patch``, over release 1.3.3's partition (its layout, views and
the base's chain list, which its ECO left as it was). Synthesis gave 14,380
cells against 14,252 for release 1.3's RTL. The deskew grew from 5,021 cells
and 1,436 registers to 5,155 and 1,437. The figures below are the flow's own
(``build/<level>/reports/<stage>_summary.txt``), on commit ``a264bf6``.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.3 top: setup, hold (ps)
     - release 1.3.4 top: setup, hold (ps)
     - release 1.3.4 cells, utilization
   * - placement
     - -30.3, +27.0 (ideal clocks)
     - -30.6, +27.0 (ideal clocks)
     - 17,592, 43.0%
   * - clock trees and repair
     - +24.4, +10.0
     - +25.9, +10.1
     - 18,634, 44.2%
   * - global route and repair
     - +27.8, +10.4
     - +16.0, +10.5
     - 22,977, 50.7%
   * - ECO stage
     - +27.9, +8.8
     - +18.4, +9.6
     - 22,977, 50.7%
   * - threshold-voltage recovery
     - +14.0, +8.9
     - +14.0, +11.2
     - 22,977, 50.7%, 2.7% SLVT

The router left 840 markers, as on release 1.3's top, and the ECO stage
changed nothing. ``make eco4-top`` took 3 min 2 s.

Pins
----

The first run failed ``[frozen]`` in a run of sign-off's logic and layout
checks: 73 pins had moved (``cfg_in_data`` and ``cfg_out_data``, the four
handshake pins, four ``scan_out`` pins and ``core_rst_n``), 66 of them out of
their order on the west edge. The pin placer puts those pins by the
netlist. ``flow/keep_pins.tcl`` runs the floorplan script and then draws every
signal pin again as release 1.3's top DEF has it. With ``place_pin`` alone,
154 pins whose DEF shape is 69 nm long came out 70 nm long, so the script
then sets each pin's box to the DEF's coordinates. After that all 636 signal
pins equal the base's. Releases 1.3.1 to 1.3.3 kept release 1.3's pins, and
the run from release 1.3.3's DEF gave the same GDS, byte for byte.

Sign-off
--------

Both whole runs were made on commit ``43ed5e2`` in the working tree, with
``--record``, the partition first (``build/signoff/cpnc_bank_eco4``,
``build/signoff/cpnc_eco4``).

.. code-block:: none

   SIGNOFF PASS cpnc_bank_eco4: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   FAIL  routing      4 of 7 items passed, 162 s
           fail rules/Metal_Spacing/M4: 620 in .../routing/violations.txt: VDD and _03550_ at 117.055 126.132 um, ...
   PASS  frozen       4 of 4 items passed, 94 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 99 s
   SIGNOFF OPEN cpnc_eco4 (not signed off): 30 passed; open: routing; not applicable: antenna, rebuilt, record

Both runs were made again on ``98bcde1`` in the working tree, whose realign
run holds 345 trials, with the same verdicts and figures.

The first whole run of the top failed ``design``: with the realign run its
bench held 13 runs, and sign-off allows 12. The run now stands in the top's
extra bench, beside the status runs, and in the partition's bench, which
holds 11.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.3 top
     - release 1.3.4 top
   * - sign-off
     - OPEN, routing (836 markers)
     - OPEN, routing (836 markers)
   * - setup, hold (sign-off)
     - +15.1 ps, +9.3 ps
     - +17.1 ps, +10.9 ps
   * - flat setup at SS, flat hold at FF (``make checks-eco4``)
     - +11.8 ps, +9.3 ps
     - +11.8 ps, +10.9 ps
   * - cells after synthesis
     - 14,278
     - 14,380
   * - cell area (sign-off), strip utilization (checks)
     - 2,983.8 um2, 53.2%
     - 3,013.5 um2, 53.7%
   * - SLVT share of the top's cells, of the whole design
     - 3.6%, 11.5%
     - 2.7%, 11.3%
   * - core_clk insertion and skew at SS
     - 307.7 ps, 24.4 ps
     - 310.4 ps, 29.4 ps
   * - idle against full load, SS and TT
     - 9.4%, 5.9%
     - 9.4%, 5.9%
   * - static drop of the top (estimate)
     - 2.28%
     - 2.30%
   * - power (sign-off's workload, estimate)
     - 85.115 mW
     - 85.152 mW

The partition is release 1.3.3's layout, so its figures are release 1.3.3's:
setup +5.8 ps, hold +11.4 ps, 9.592 mW. ``make checks-eco4`` passed every
check (``runs/checks_eco4.rst``): the floorplan and scan rules of both levels,
the scan shift through all 20 chains with the new top's chain list, both
clock trees, the Gray pointer buses (115.9 ps, spread 9.1 ps at SS), flat
timing in both modes at SS and FF, and the idle power. ``make eco4-checks``,
``make eco4-netlists`` and ``make eco4-sweep`` passed, the demos failing as
they must, and ``make handoff-eco4`` wrote the hand-off folder with every
model check within 2.04 ps and both modes' constraints read back exactly.

Not checked
-----------

- The new top's spares were placed by the base's spares stage, and
  ``make doc/spares_cpnc_eco4.rst`` tables them (401 cells in 20 clusters,
  none more than 3.19 um from its planned place). No change was tried on
  them.
- The SRAM pin-edge markers are the base's and were not worked on.
