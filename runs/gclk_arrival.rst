core_gclk arrival at the partition
==================================

Inside a partition core_clk and core_gclk enter at two ports, and the
constraints used to create both as ideal clocks of the same phase. In the top,
core_gclk comes from core_clk through the root gate of its bank
(``u_clock_root.u_gate_bank*``) and a tree of its own, while core_clk reaches
the partition through the leaves of the core tree. The two branches part at
``clkbuf_0_core_clk`` (banks 0 and 3) or ``clkbuf_leaf_0_core_clk`` (banks 1
and 2), and core_gclk reaches the partition's pin about 20 ps before core_clk,
not after it. The derates of the top's unshared branches add to that on the
early edge and take from it on the late edge, so the partition alone read the
crossings between the two clocks too kindly on one side.

Measurement
-----------

Both levels were built on ``1a44956`` (``make gds-cpnc_bank views gds-cpnc
PNR_THREADS=4 THREADS=4``) and timed with ``signoff run signoff/<level>.toml
--only timing``. Each of the partition's worst crossing paths, register to
register, was then timed in the router's timer on the partition alone (sign-off's
netlist and parasitics, the partition's constraints in the functional mode) and
flat (both netlists, the top's constraints, as the flat check of ``make
check-clocks`` reads them), in every bank. The arrivals at the partition's
pins in the top alone, with the common path's credit counted, gave the same
shift within 2.5 ps.

.. list-table:: Shift of core_gclk against core_clk at the partition's pins
   :header-rows: 1

   * - corner
     - early edge (ps)
     - late edge (ps)
     - worst bank
   * - SS, flat minus alone
     - -38.9
     - -6.1
     - bank 2 early, bank 0 late
   * - FF, flat minus alone
     - -29.0
     - -5.5
     - bank 2 early, bank 0 late
   * - SS, top alone at the pins
     - -36.4
     - -3.1
     - bank 2, bank 0
   * - FF, top alone at the pins
     - -27.6
     - -4.3
     - bank 2, bank 0

The early edge sets setup from core_clk to core_gclk and hold from core_gclk to
core_clk. The flat figure is taken, since it is what the flat check reads.

Fix
---

``constraints/cpnc_bank.sdc`` gives core_gclk a source latency at the mean of
its two edges and adds half their spread to the uncertainty of the crossings
alone, both ways, for setup and hold. Sign-off sets its corner, so SS gets
-22.5 ps and 16.4 ps and FF -17.3 ps and 11.8 ps. The flow loads both corners
at once and takes -22.2 ps and 16.7 ps, which cover both. A first try set early
and late source latencies on core_gclk. That also spread every port path on
core_gclk between its reference pin and its register, and the ECO stage missed
setup by 4.0 ps on ``smp_data[103]``, so it was replaced. The partition's
views are written without the latency, since the top's own tree supplies it.

With the new constraints on the same layouts, the partition alone reads every
listed path within 0.1 ps of flat timing. The last column of the table gives
that reading. Only 8 register paths run from core_gclk to core_clk.

.. list-table::
   :header-rows: 1

   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[18]``
     - +63.2
     - +24.3
     - +24.3
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[19]``
     - +69.5
     - +30.5
     - +30.6
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[19]``
     - +79.9
     - +41.0
     - +41.0
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[18]``
     - +80.8
     - +41.9
     - +41.9
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[17]``
     - +93.6
     - +54.6
     - +54.7
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[16]``
     - +100.9
     - +61.9
     - +62.0
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[17]``
     - +102.7
     - +63.7
     - +63.8
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[16]``
     - +108.8
     - +69.9
     - +69.9
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[15]``
     - +119.8
     - +80.9
     - +80.9
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[14]``
     - +121.4
     - +82.4
     - +82.5
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[15]``
     - +122.8
     - +83.9
     - +83.9
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[10]``
     - +128.9
     - +90.0
     - +90.0
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[12]``
     - +137.3
     - +98.4
     - +98.4
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[11]``
     - +146.8
     - +107.9
     - +107.9
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[10]``
     - +148.2
     - +109.3
     - +109.3
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[12]``
     - +148.3
     - +109.4
     - +109.4
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[14]``
     - +149.2
     - +110.3
     - +110.3
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[13]``
     - +149.8
     - +110.9
     - +110.9
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[49]``
     - ``u_estimator.sum_c[11]``
     - +157.1
     - +118.1
     - +118.2
   * - setup SS, core_clk to core_gclk
     - ``u_capture.read_data[57]``
     - ``u_estimator.sum_s[13]``
     - +157.7
     - +118.8
     - +118.8
   * - hold FF, core_gclk to core_clk
     - ``u_estimator.u_cordic.y_stage[1][12]``
     - ``u_capture.read_data[8]``
     - +23.7
     - -5.3
     - -5.4
   * - hold FF, core_gclk to core_clk
     - ``u_estimator.sum_c[7]``
     - ``u_capture.read_data[7]``
     - +25.6
     - -3.4
     - -3.5
   * - hold FF, core_gclk to core_clk
     - ``u_corrector.g_lane[2].u_lane.result[7]``
     - ``core_reset_n``
     - +29.1
     - +0.1
     - +0.0
   * - hold FF, core_gclk to core_clk
     - ``u_corrector.g_lane[4].u_lane.g_four_taps.back_term[0]``
     - ``u_capture.read_data[15]``
     - +29.3
     - +0.3
     - +0.2
   * - hold FF, core_gclk to core_clk
     - ``u_estimator.u_cordic.y_stage[1][9]``
     - ``sts_bank_reset``
     - +29.7
     - +0.7
     - +0.6
   * - hold FF, core_gclk to core_clk
     - ``u_corrector.corrections[1]``
     - ``u_capture.read_data[61]``
     - +31.0
     - +2.0
     - +1.9
   * - hold FF, core_gclk to core_clk
     - ``u_estimator.sum_s[8]``
     - ``u_capture.read_valid``
     - +33.4
     - +4.4
     - +4.3
   * - hold FF, core_gclk to core_clk
     - ``u_estimator.u_cordic.y_stage[0][15]``
     - ``u_capture.read_pointer[2]``
     - +61.2
     - +32.2
     - +32.1

Setup floor of the recovery stage
---------------------------------

The floor of 32 ps kept 20 ps for the cordic paths, which flat timing reads
worse through its model of gate inputs that switch together. On the layouts of
``1a44956`` that model costs flat timing up to 30.8 ps at 805 endpoints in all
four banks (``u_bank3/u_estimator.u_cordic.phase[4]``: +13.0 ps with it, +43.8
ps without), and it moves from bank to bank on identical logic and wiring. The
same timer on the partition alone reads 0.6 ps at most from it, and sign-off
applies it at neither level. No floor of the partition can correlate with a
reading that only the flat run makes, so that part is dropped. The floor is now
12 ps, the 10 ps aimed at in sign-off and 2 ps for the stage against sign-off,
and the crossings carry their own offset in the constraints.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (run)
     - ``1a44956``
     - ``9c451fe``
   * - partition setup at SS, hold at FF (sign-off, --only timing)
     - +24.6, +16.8 ps
     - +14.5, +10.1 ps
   * - partition ECO stage, setup at SS, hold at FF (flow, both corners)
     - +17.7, +16.5 ps
     - +2.9, -9.9 ps
   * - SLVT before and after the recovery stage (stage log)
     - 24.7%, 14.1%
     - 22.3%, 10.7%
   * - partition leakage at SS before and after the stage (stage log)
     - 0.492, not kept
     - 0.460, 0.307 mW
   * - top setup at SS, hold at FF (sign-off, --only timing)
     - not recorded
     - +16.1, +10.7 ps
   * - worst crossing, setup at SS, alone and flat
     - +63.2, +24.3 ps
     - +26.1, +41.8 ps
   * - worst crossing, hold at FF, alone and flat (core_gclk to core_clk)
     - +23.7, -5.3 ps
     - +33.5, +43.8 ps

On the new layouts flat timing reads every listed crossing 15.7 ps kinder
than the partition alone at SS (setup, core_clk to core_gclk) and 10.4 ps
kinder at FF (hold, core_gclk to core_clk), where the old constraints had
read them 38.9 ps and 29.0 ps too kindly. The top is laid out anew on every
change of the partition's views, and its new tree brings core_gclk later than
the old one did, so the figures in the constraints now err on the safe side.
They were not measured again from the new top.

Failed or not checked
---------------------

- The ECO stage of the new layout ends with hold at -9.9 ps at FF on
  ``u_corrector.samples[177]`` to ``scan_out[1]`` (and two more scan
  outputs), under the flow's covering pair. Sign-off, with the FF pair, passes
  hold at +10.1 ps.
- The flat check with its default timer model will read the cordic and
  corrector paths up to about 31 ps under the partition's own figures, and can
  fail once the stage takes those paths to the new floor. The flat check should
  time as sign-off does. That was not changed here, and ``make checks`` was
  not run on the new layouts.
- The offset follows the top's tree, which changes with each top layout.
  ``make check-clocks`` now holds the constraints' figures to the top that is
  built (below). On the layouts of ``63c055e`` their late edge failed at both
  corners, and the window was widened to hold both trees (``d1600df``).

Check against the built top
---------------------------

``make check-clocks`` measures both edges in its flat run of the functional
mode at SS and FF, in every bank, and reads each corner's pair from
``constraints/cpnc_bank.sdc`` (``scripts/checks/gclk_pair.tcl``). Each edge
must lie within the offset plus and minus the spread. The timer gives no
dependable arrival at a hierarchical pin, so each clock is read at the
partition's first cell on it (``core_clk_delay2178/A`` and
``clkbuf_0_core_gclk/A``), which the partition's own timing also reaches
through the port's wire. The two clocks part at ``clkbuf_0_core_clk/Y`` in all
four banks, with a credit of 4.9 ps at SS and 2.5 ps at FF. The SS credit is the
one that the timer gives a crossing path of ``u_bank2``.

On the build of ``63c055e``, checked by ``3fa2f6a`` in 66 s, the early edges
lie within the pair and the late edges lie above it in every bank. Hold from
core_clk to core_gclk and setup from core_gclk to core_clk are therefore read
up to 17.3 ps at SS and 12.7 ps at FF more kindly by the partition alone than
by flat timing. At SS the middle of the two edges lies between -11 and -1 ps
in the four banks, where the tree of ``1a44956`` gave about -20 ps, so both
edges moved up by 12 to 21 ps. A
pair that held all four banks would be -6.4 ps and 17.6 ps at SS and -5.5 ps
and 12.8 ps at FF.

.. list-table:: Edges of core_gclk against core_clk at the partition's pins (ps)
   :header-rows: 1

   * - corner and edge
     - u_bank0
     - u_bank1
     - u_bank2
     - u_bank3
     - pair's window
     - result
   * - SS, early
     - -20.5
     - -24.0
     - -19.9
     - -13.7
     - -38.9 to -6.1
     - pass
   * - SS, late
     - +5.2
     - +2.5
     - +5.9
     - +11.2
     - -38.9 to -6.1
     - fail
   * - FF, early
     - -11.6
     - -18.3
     - -14.2
     - -7.3
     - -29.1 to -5.5
     - pass
   * - FF, late
     - +3.5
     - -3.4
     - +0.1
     - +7.2
     - -29.1 to -5.5
     - fail

``make check-clocks-gclk-demo`` runs the same judgement on these measurements
against a copy of the constraints whose offsets are moved by 30 ps. It must
fail on the early edge at both corners, and does:

.. code-block:: none

   clocks cpnc: core_gclk early edge against core_clk at the partition pins at SS, worst u_bank1 = -24.0 ps, limit -8.9 to 23.9 ps (offset 7.5, spread 16.4 in the partition's constraints): FAIL
   clocks cpnc: core_gclk early edge against core_clk at the partition pins at FF, worst u_bank1 = -18.3 ps, limit 0.9 to 24.5 ps (offset 12.7, spread 11.8 in the partition's constraints): FAIL
   clocks cpnc: core_gclk late edge against core_clk at the partition pins at FF, worst u_bank1 = -3.4 ps, limit 0.9 to 24.5 ps (offset 12.7, spread 11.8 in the partition's constraints): FAIL
   check-clocks-gclk-demo: the judgement failed on the moved offset at both corners, as it must

Window for both trees
---------------------

The top's tree moves with every new partition and strip, so the pair is now
a window that holds the early and late edges of both trees measured so far,
that of ``1a44956`` (early edges) and that of ``63c055e`` (late edges), with
the flow's covering pair equal to the slow corner's:

.. list-table:: Pairs in the partition's constraints (ps)
   :header-rows: 1

   * - corner
     - before (offset, spread)
     - window
     - now (offset, spread)
     - window
   * - SS
     - -22.5, 16.4
     - -38.9 to -6.1
     - -13.9, 25.1
     - -39.0 to 11.2
   * - FF
     - -17.3, 11.8
     - -29.1 to -5.5
     - -10.9, 18.2
     - -29.1 to 7.3
   * - flow
     - -22.2, 16.7
     - -38.9 to -5.5
     - -13.9, 25.1
     - -39.0 to 11.2

The wider window costs the crossings from core_gclk to core_clk at setup and
from core_clk to core_gclk at hold up to 17.3 ps in the partition's own
timing, which now reads them no more kindly than flat timing. Both levels
were laid out again on ``d1600df`` and the new top's edges lie inside the
window in every bank (``make check-clocks``):

.. list-table:: Edges on the layouts of ``d1600df`` (ps)
   :header-rows: 1

   * - corner and edge
     - u_bank0
     - u_bank1
     - u_bank2
     - u_bank3
     - window
   * - SS, early
     - -21.2
     - -24.0
     - -22.2
     - -22.7
     - -39.0 to 11.2
   * - SS, late
     - +4.8
     - +2.8
     - -4.1
     - +4.5
     - -39.0 to 11.2
   * - FF, early
     - -12.6
     - -18.9
     - -15.9
     - -13.1
     - -29.1 to 7.3
   * - FF, late
     - +2.8
     - -3.9
     - -5.9
     - +2.6
     - -29.1 to 7.3

.. list-table:: Sign-off and flat timing before and after (ps)
   :header-rows: 1

   * - figure
     - ``ec73cf1``
     - ``d1600df``
   * - partition setup at SS, sign-off
     - +5.0
     - +2.3
   * - partition hold at FF, sign-off
     - +13.6
     - +9.4
   * - top setup at SS, sign-off
     - +16.5
     - +20.7
   * - top hold at FF, sign-off
     - +10.7
     - +8.5
   * - flat setup at SS
     - +16.6
     - +14.9
   * - flat hold at FF
     - +10.9
     - +8.5

The partition's worst setup path is still a scan input into a core_gclk flop
in the functional mode (``scan_in[2]`` to ``u_estimator.est_tone_c[3]``),
whose capture edge, the window's early end, moved by 0.1 ps only. Its worst hold path
runs from ``u_corrector.samples[55]`` to ``scan_out[2]``. The next top may
move the edges again, and the check will then show it.
