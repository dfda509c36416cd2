Idle power breakdown of release 1.0
===================================

Release 1.0 (commit ``6d8e3b2``, layouts of ``45d9f60``) meets the
specification's idle limit of 15% with 14.5% at SS: 7.90 mW of standard-cell
power on a dark channel against 54.47 mW under full load, 1.64 mW of the idle
figure in clock cells. The root gates stop the gated logic on a dark channel,
but each bank clock still reaches every register of its capture unit, the free
``core_clk`` keeps the read sides, the activity logic and the configuration
unit running, and every cell still leaks. To see which of these sets the idle
figure, the power of the check's two runs was split by function.

The split comes from ``make power-breakdown`` (``mk/checks.mk``), run at commit
``7117ed2`` on the build of release 1.0, whose design files are those of
``45d9f60``. It takes the routed netlists and extracted SPEF of both levels from
their sign-off runs and the ``dark.vcd`` and ``workload.vcd`` of check power
(``make checks`` at ``b23e991``, same layouts), and it runs in the check's own
session (``scripts/checks/power_breakdown.tcl`` sources
``scripts/checks/power.tcl``), so netlists, parasitics, constraints and
activity are read as the check reads them. Its four ``report_power`` reports
are identical to the check's. The table is ``build/checks/power/breakdown.txt``
with its figures in ``breakdown.json`` beside it, and
``make power-breakdown POWER_BEFORE=<copy of an earlier breakdown.json>`` adds a
before-and-after table of the groups and the ratio.

Grouping
--------

Every register, clock gate and SRAM takes its group from the clock that
reaches its clock pin, traced from the clock ports through buffers, inverters
and clock gates. A bank clock gives the capture groups (``input_data`` and
``entry_data`` are the data registers, everything else on the bank clock,
the bank reset synchronizer included, is the rest), ``core_clk`` past a clock
gate gives the gated logic, and ``core_clk`` without one the free logic. A
clock tree cell belongs to the tree of the clock it passes on, and the five
root gates belong to the free ``core_clk`` tree. A combinational cell takes the
group of the nearest registers, SRAM pins or gate enables that it feeds (most
pins wins, then the order of the table), and failing that the group of the
nearest registers that drive it. The nets are flat, so a top cell that feeds a
partition's register goes with that register (the top's ADC input buffers
count as capture data logic). Of the 121,636 logic cells, 120,732 were grouped
by the registers they feed and 904 by the registers that drive them (the
output buffers), and none was left over, so group (f) is empty. The groups sum
to ``report_power``'s standard-cell totals to the last digit printed in all
four runs, where the script allows 0.5%.

.. list-table:: Standard-cell power by group, mW (make power-breakdown, commit 7117ed2)
   :header-rows: 1
   :widths: 34 10 10 10 10 10

   * - group
     - cells
     - idle SS
     - idle TT
     - full load SS
     - full load TT
   * - (a) capture, data registers (2,304) and their logic
     - 11,598
     - 2.045
     - 2.556
     - 3.935
     - 4.969
   * - (a) capture, other registers (72) and logic
     - 348
     - 0.126
     - 0.157
     - 0.127
     - 0.158
   * - (b) bank clock trees (4 buffers in the top)
     - 64
     - 0.977
     - 1.241
     - 0.977
     - 1.241
   * - (c) free ``core_clk`` tree and the 5 root gates
     - 95
     - 0.632
     - 0.795
     - 0.641
     - 0.806
   * - (d) free ``core_clk`` logic (823 registers)
     - 5,352
     - 1.278
     - 1.439
     - 2.010
     - 2.291
   * - (e) gated logic (11,960 registers)
     - 119,497
     - 2.812
     - 0.433
     - 40.914
     - 46.054
   * - (e) gated clock trees
     - 414
     - 0.033
     - 0.003
     - 5.870
     - 7.435
   * - (f) other logic
     - 0
     - 0
     - 0
     - 0
     - 0
   * - standard cells
     - 137,368
     - 7.904
     - 6.625
     - 54.473
     - 62.955
   * - ratio idle against full load
     -
     - 14.51%
     - 10.52%
     -
     -
   * - SRAMs, apart (estimate, typical-only model)
     - 4
     - 0.516
     - 0.516
     - 24.805
     - 24.806

On a dark channel at SS the bank side takes 3.15 mW, 40% of the idle figure.
The data registers alone take 2.01 mW of internal power, all of it clock: the
synthesized enable is a multiplexer in front of a scan flop, so each of the
2,304 registers takes every bank clock edge while it holds its value, and the
bank trees spend 0.98 mW driving them. The gated logic is stopped (its
internal and switching power is 5 uW), but it leaks 2.81 mW at SS against
0.43 mW at TT, which is why the ratio is 4 points higher at SS. The free
``core_clk`` logic takes 1.28 mW, of which 0.96 mW is the internal power of
its 823 registers.

.. list-table:: Idle at SS by component, mW (same run)
   :header-rows: 1

   * - group
     - internal
     - switching
     - leakage
   * - (a) capture, data
     - 2.010
     - 0.000
     - 0.035
   * - (a) capture, other
     - 0.105
     - 0.018
     - 0.003
   * - (b) bank clock trees
     - 0.318
     - 0.657
     - 0.002
   * - (c) free ``core_clk`` tree and root gates
     - 0.274
     - 0.355
     - 0.002
   * - (d) free ``core_clk`` logic
     - 1.006
     - 0.169
     - 0.103
   * - (e) gated logic and its trees
     - 0.003
     - 0.002
     - 2.840
   * - standard cells
     - 3.716
     - 1.202
     - 2.985

In the free logic the largest registers are the capture read sides
(``u_bank*/u_capture``, 320 registers, 0.453 mW dynamic, of which the 256
``read_data`` registers take 0.353 mW) and the configuration unit
(``u_config``, 453 registers, 0.453 mW).

Leakage by threshold voltage
----------------------------

.. list-table:: Leakage by threshold voltage, mW (same run)
   :header-rows: 1

   * - level
     - Vt
     - cells
     - idle SS
     - full load SS
     - idle TT
     - idle SS, one Vt up
   * - partitions (four)
     - SLVT
     - 23,204
     - 1.981
     - 1.607
     - 0.334
     - 0.311
   * -
     - LVT
     - 33,940
     - 0.476
     - 0.326
     - 0.049
     - 0.070
   * -
     - RVT
     - 57,156
     - 0.113
     - 0.087
     - 0.008
     -
   * - top
     - SLVT
     - 2,661
     - 0.324
     - 0.246
     - 0.052
     - 0.051
   * -
     - LVT
     - 3,573
     - 0.055
     - 0.038
     - 0.005
     - 0.008
   * -
     - RVT
     - 16,834
     - 0.036
     - 0.030
     - 0.003
     -
   * - total
     - SLVT
     - 25,865
     - 2.305
     - 1.853
     - 0.386
     - 0.362
   * -
     - LVT
     - 37,513
     - 0.531
     - 0.365
     - 0.054
     - 0.078
   * -
     - RVT
     - 73,990
     - 0.149
     - 0.117
     - 0.011
     -

The SLVT cells are 18.8% of the cells and leak 77% of the idle leakage at SS.
Of their 2.305 mW, 2.205 mW lies in the gated logic and 0.101 mW on the bank
side and in the free logic. The kit's Liberty leakage at SS (the value without
a ``when`` condition) of INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, AO21x1, XOR2x2,
FAx1 and SDFHx1 gives SLVT : LVT : RVT = 43.5 : 6.8 : 1 on average, every cell
between 42.0 and 45.4 for SLVT and 6.6 and 7.1 for LVT. The last column
scales each cell's reported leakage by its own master's ratio to the next
threshold (SLVT to LVT, LVT to RVT). Leakage is taken by state, so it differs
between the runs.

Levers
------

The estimates below come from the table before any change, at each corner.
Each gives the idle figure and the full-load figure after the change, since
some changes lower both.

1. Clock gates on the bank-side data registers: one gate for ``input_data``
   enabled by ``adc_valid`` and one for each ``entry_data`` word enabled by its
   write, 36 gates in all. On a dark channel this stops the data registers'
   2.009 mW of internal power and the share of the bank tree leaves that
   drives them, 0.868 mW. Of the 56 leaves, 52 drive data registers alone,
   and the 8 cells above them keep running to feed the gates. Each gate costs
   what a closed root gate costs with its clock running, 0.3 uW. Under full
   load the input register still takes every edge and each entry is written
   on one edge in eight, so 7/9 of the same power is saved there, less 1.1 uW
   a gate. The enable of the input register's gate is ``adc_valid`` straight
   from its pin, with its 310 ps input delay, which the gate's own setup must
   meet.
2. SLVT cells to LVT and LVT cells to RVT where slack allows. If every SLVT and
   LVT cell moved one step, the idle leakage at SS would fall by 2.397 mW
   (1.943 from SLVT, 0.454 from LVT) and the full-load figure by 1.873 mW. This
   is a bound: almost all of it lies in the gated logic, whose corrector
   multipliers are the critical paths under the SLVT cap, and the part that
   slack allows is not known until a swap is timed. The LVT step alone is
   worth 0.454 mW.
3. The free ``core_clk`` registers, which take 0.96 mW on a dark channel. A gate on each read side's ``read_data``, enabled while a valid
   entry is read or the register still holds one, stops 0.353 mW when dark
   and saves nothing under load. Gates on the configuration unit's registers,
   enabled by their own loads, stop up to 0.453 mW in both runs, because the
   configuration stream is quiet in both.

.. list-table:: Estimated idle against full load (from make power-breakdown, commit 7117ed2)
   :header-rows: 1

   * - change
     - idle SS, mW
     - full load SS, mW
     - ratio SS
     - ratio TT
   * - release 1.0
     - 7.904
     - 54.473
     - 14.51%
     - 10.52%
   * - lever 1
     - 5.038
     - 52.274
     - 9.64%
     - 4.96%
   * - lever 2, bound
     - 5.507
     - 52.600
     - 10.47%
     - 9.94%
   * - lever 3
     - 7.098
     - 54.020
     - 13.14%
     - 9.07%
   * - levers 1 and 3
     - 4.232
     - 51.821
     - 8.17%
     - 3.38%
   * - levers 1 and 2, LVT step only
     - 4.584
     - 51.963
     - 8.82%
     - 4.88%
   * - levers 1, 2 (bound) and 3
     - 1.835
     - 49.948
     - 3.67%
     - 2.73%

Lever 1 alone brings the ratio to 9.6% at SS, under the next release's target
of 12%, and it is the largest lever at both corners. After it, the gated
logic's leakage is over half of the idle figure at SS, so the Vt swap is the
next lever there. At TT the swap is worth less than a point.

What was run and what was not
-----------------------------

``make power-breakdown`` was run at ``7117ed2`` on the release build (2.5
minutes, four sessions of the timer at 8 threads). It was seen to fail on three
bad inputs. ``make power-breakdown POWER_ACTIVITY=<folder without VCD files>``
stopped with
``power breakdown: .../dark.vcd does not exist (make check-power writes it)``.
A folder with empty VCD files stopped the timer (``[ERROR STA-0800] ... the
file has no $enddefinitions``) and the script gave ``power breakdown: FAIL: a
timer run ended with status 1``. The script on a copy of the outputs whose
``workload_ss.rpt`` was the dark run's report gave four lines such as
``FAIL: workload at SS: groups sum to 54.473 mW total, report_power gives
7.904 mW (589.21%)`` and exit 1.

No lever was made, simulated or timed, so the figures of the levers are
estimates from the table. They leave out the new gates' effect on the bank
trees and on timing, the data registers' recirculating multiplexers that a
gate makes redundant, and the change in internal power of a cell that moves
to another threshold.

The activity has two weaknesses. The dark run starts from reset, so the
capture data registers are never written and stay unknown, and 9,341 cells
downstream report no leakage at all. At their Liberty default they would add
0.089 mW at SS (1.1% of the idle figure). A channel that goes dark after
traffic keeps its last entries, and its read multiplexer then follows the
turning read pointer. That case is not simulated. The SRAMs' power rests on
their typical-only model and is an estimate, and it is not part of the ratio.

Release 1.1
-----------

Release 1.1 takes levers 1 and 2: the bank-side data registers are
clock-gated (``runs/bank_clock_gates.rst``) and the threshold-voltage recovery
stage runs after each level's ECO stage (``runs/leakage_stage.rst``). On the
layouts of ``0b5ecf5``, ``make checks`` and then ``make power-breakdown
POWER_BEFORE=<the breakdown of release 1.0>`` give:

.. list-table:: Standard-cell power, dark at SS, mW (make power-breakdown, commit 0b5ecf5)
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
     - change
   * - (a) capture, data registers and logic
     - 2.045
     - 0.028
     - -2.017
   * - (a) capture, other registers and logic
     - 0.126
     - 0.130
     - +0.004
   * - (b) bank clock trees
     - 0.977
     - 0.301
     - -0.676
   * - (c) core_clk free tree and root gates
     - 0.632
     - 0.708
     - +0.077
   * - (d) free core_clk logic
     - 1.278
     - 1.258
     - -0.020
   * - (e) gated logic
     - 2.812
     - 2.155
     - -0.657
   * - (e) gated clock trees
     - 0.033
     - 0.031
     - -0.002
   * - standard cells
     - 7.904
     - 4.611
     - -3.292

.. list-table:: Idle against full load (make checks, check power, commit 0b5ecf5)
   :header-rows: 1

   * - corner
     - idle, mW
     - full load, mW
     - ratio, release 1.0
     - ratio, release 1.1
   * - SS
     - 4.61
     - 50.74
     - 14.5%
     - 9.1%
   * - TT
     - 3.18
     - 59.89
     - 10.5%
     - 5.3%

The gates did what lever 1 estimated: the data registers and the gated half
of the bank trees fell by 2.69 mW at SS. Lever 2 took 0.66 mW off the gated
logic's leakage, less than its bound, because the partition's recovery stage
keeps SLVT cells on paths under 32 ps for the flat timing
(``runs/leakage_stage.rst``); the partitions' SLVT cells still leak 1.52 mW of
the 2.29 mW. The full load fell from 54.47 to 50.74 mW. The idle ratio at SS
is under the release's target of 12%.
