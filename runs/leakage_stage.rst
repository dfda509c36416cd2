Threshold-voltage recovery stage
================================

Both levels are built from RVT, LVT and SLVT cells. Synthesis maps with all
three, and the repairs of placement and of the clock-tree stage take SLVT
wherever a path needs it. On the release layouts 20.3% of the partition's
cells and 11.5% of the top's were SLVT, while the ECO stage left setup slack
of +20.9 ps on the partition and +14.2 ps on the top. At SS and 100 C the
SLVT cells carry most of the leakage: ``report_power`` on the partition's ECO
database gives 0.451 mW of leakage, and with every SLVT cell swapped to LVT it
gives 0.144 mW (and setup falls to -119.9 ps). In the dark run of
``make check-power`` on ``b23e991``, leakage was 2.99 of the 7.90 mW of idle
standard-cell power at SS, and idle power stood at 14.5% of full load against
the specification's 15%.

The stage
---------

``flow/leakage.tcl`` reads ``8_eco.odb`` and writes ``9_leakage.odb`` and
``9_leakage.def``, which the final stage reads. ``flow/<level>/leakage.tcl``
holds the level's settings, ``mk/leakage.mk`` the make rules
(``make leakage-<level>``), and the stage's inputs are stamped by content as
the other stages' are. It times both sign-off modes at SS and FF as the ECO
stage does, on the routed wires extracted once and read back from SPEF,
since the stage changes no wire.

A cell is swapped only to the master of the same name with the other
threshold-voltage suffix, and only where that master's LEF has the same size,
site, symmetry, pins and obstructions, implant layers aside, and every loaded
corner has its Liberty cell. No master of either level was refused. On a
copy of the partition's ECO database with an obstruction added on M1 to
``INVx2_ASAP7_75t_L``, the stage refused that twin in both passes and no
``INVx2`` cell left SLVT, where 72 did on the real database:

.. code-block:: none

   leakage: refused twin of INVx2_ASAP7_75t_SL: INVx2_ASAP7_75t_L differs in size, pins or obstructions
   leakage: refused twin of INVx2_ASAP7_75t_L: INVx2_ASAP7_75t_R differs in size, pins or obstructions

Cells that drive the clock network (tree buffers, clock gates), dont_touch
cells and the cells of port paths (the fan-out of the inputs and the fan-in of
the outputs, up to the registers) keep their masters.

A first pass swaps SLVT to LVT and a second LVT to RVT. Each pass runs in
steps: a step swaps with ``replace_cell`` every cell whose worst setup slack
over all scenes is at least the floor plus the step's guard (160 ps down to
1 ps), then looks for broken paths and takes back swaps until none is left.
A path is broken when it falls under its floor and was over it before the
stage, or loses more than 0.2 ps where it was already under. The floors are
the setup floor, the ECO stage's hold margin, and, at the top, the setup
floor plus a margin on paths through the data pins of the partitions and
SRAMs. Port paths and paths from one clock to another, in either mode, have a
floor above any slack, so each may lose 0.2 ps at most. The swapped cells on a broken path or its clock paths are taken
back first, then those that share a net with it (the timer carries the worst
slew of any input to a cell's output), then those in its endpoint's fan-in,
then the step's registers, whose clock pins move the arrival at a port
delay's reference pin, and only then the whole step. A cell taken back keeps
its master for the rest of the pass. Hold is checked again after each pass.
The stage stops with an error if any cell moved or changed its nets, or took
a master other than its twin.

.. list-table:: Settings
   :header-rows: 1

   * - level
     - setup floor (ps)
     - hold floor (ps)
     - paths through block pins (ps)
     - port paths, clock crossings (ps)
   * - partition
     - 32
     - 6
     - (no blocks)
     - 0.2 lost at most
   * - top
     - 14
     - 0
     - 29
     - 0.2 lost at most

The log and ``reports/leakage.rpt`` give the cells swapped in each pass, the
SLVT, LVT and RVT shares, the worst setup and hold of each scene and the
leakage at SS before and after. ``reports/leakage_swaps.rpt`` lists every cell
with its masters, ``reports/leakage_power_{before,after}.rpt`` hold
``report_power -corner ss``, and ``reports/leakage_{setup,hold}_ends_*.rpt``
the worst endpoints of each scene. The partition's stage takes 154 s and the
top's 64 s on eight threads, and two runs of each gave the same DEF.

Margins
-------

The first version (``1ae99d5``) had a floor of 14 ps on both levels, held the
partition's port cells and gave the top's port and block-pin paths 15 ps over
the floor. Sign-off's slack and electrical checks passed on both levels, but
flat timing across the hierarchy failed at -37.9 ps, from ``scan_in[8]`` to
``u_bank2/u_capture.entry_data[5][4]``. The top's stage had swapped the four
buffers on that path across the die from SLVT to RVT, because the top's own
timing counts that port delay from bank_clk2 at the partition's pin, while
flat timing counts it from the registers inside the partition, about 86 ps
later. On the same layouts flat timing also read inner paths of the
partition's estimator far worse than the stage did:

.. code-block:: none

   endpoint (u_bank3/ in flat timing)        stage, partition alone   flat
   u_estimator.u_cordic.phase[3]$_DFFE_PP_/D      +19.3 ps            -0.2 ps
   u_estimator.u_cordic.phase[5]$_DFFE_PP_/D      +22.5 ps            +2.7 ps
   u_estimator.sum_c[19]$_DFFE_PP_/D              +16.3 ps            +6.8 ps

On the cordic paths the flat run counts inputs of a gate that switch together
(``FAx1`` carry outputs 10 to 12 ps slower); with that model turned off it
reads +24.0 ps, as the partition's sign-off does (+23.9 ps), and neither the
stage nor sign-off applies it. The estimator's sums are also reached from
``u_capture.read_data`` on ``core_clk``, and on the release layouts flat
timing read all 28 of them 25.9 ps worse than the partition alone, because
the top's root gate sits between ``core_clk`` and ``core_gclk``. The present
version (``93fa5f8``) therefore holds every port path and every path from one
clock to another on both levels, and raises the partition's floor to 32 ps, which keeps the 20 ps seen
on the cordic paths and 2 ps more over the 10 ps aimed at. The top keeps its
floor of 14 ps: flat timing and sign-off read its inner paths within 1 ps of
the stage (``u_interpolator.step7[2][12]``: +14.4 ps in the stage, +14.0 ps at
sign-off, +13.8 ps flat).

Results
-------

The release figures come from the README (whole sign-off runs on the layouts
of ``45d9f60`` and ``697aa1e``, ``make checks`` on ``b23e991``). The other two
columns were built on the design of release 1.0 (commit ``6d8e3b2``, before
the bank-side clock gates) with the stage's first version (commit ``1ae99d5``)
and with its present version (the stage of commit ``93fa5f8``), by ``make
final-cpnc_bank views gds-cpnc_bank gds-cpnc`` with eight threads, then timed by ``signoff run
signoff/<level>.toml --only slack,electrical -j 8``, whole runs ``signoff run
signoff/<level>.toml -j 8`` (with ``--record`` on the present version) and ``make
check-clocks check-slvt-cpnc_bank check-slvt-cpnc check-power``. A changed
partition lays the top out anew, so each column's top is a different layout,
and the stage's leakage figures compare each top before and after the stage.
The release top's leakage was read by a draft of the stage on its ECO
database. A cell swapped from SLVT to RVT counts in both passes. The top's
timing at the SRAM pins, and the SRAMs' power, are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (command)
     - release
     - first version
     - present version
   * - partition cells swapped SLVT to LVT, LVT to RVT (stage)
     -
     - 3,021, 3,503
     - 2,193, 2,920
   * - top cells swapped SLVT to LVT, LVT to RVT (stage)
     -
     - 2,068, 3,225
     - 2,514, 2,936
   * - SLVT share, partition, top, whole design (``check-slvt``)
     - 20.3%, 11.5%, 18.8%
     - 9.7%, 2.4%, 8.5%
     - 12.6%, 5.0%, 11.3%
   * - partition leakage at SS (stage, ``report_power``)
     - 0.451 mW
     - 0.303 mW
     - 0.350 mW
   * - top leakage at SS, before and after the stage (stage)
     - 0.329 mW
     - 0.320 to 0.105 mW
     - 0.374 to 0.163 mW
   * - idle and full-load standard-cell power at SS (``check-power``)
     - 7.90, 54.47 mW (14.5%)
     - 6.76, 51.98 mW (13.0%)
     - 7.10, 52.93 mW (13.4%)
   * - idle and full-load standard-cell power at TT (``check-power``)
     - 6.63, 62.96 mW (10.5%)
     - 6.43, 62.06 mW (10.4%)
     - 6.49, 62.49 mW (10.4%)
   * - partition setup at SS, func and shift (sign-off)
     - +19.1 ps (func)
     - +18.3, +81.3 ps
     - +19.1, +144.4 ps
   * - partition hold at FF, func and shift (sign-off)
     - +20.1 ps
     - +20.1, +20.1 ps
     - +20.2, +20.2 ps
   * - top setup at SS, func and shift (sign-off)
     - +19.7 ps (func)
     - +13.6, +186.7 ps
     - +14.0, +186.9 ps
   * - top hold at FF, func and shift (sign-off)
     - +8.9 ps
     - +7.9, +7.9 ps
     - +7.8, +7.8 ps
   * - flat setup at SS, func and shift (``check-clocks``)
     - +11.8, +144.1 ps
     - -37.9, +81.3 ps
     - +11.0, +144.0 ps
   * - flat hold at FF, func and shift (``check-clocks``)
     - +5.8, +5.8 ps
     - +8.6, +8.6 ps
     - +3.2, +3.2 ps
   * - whole sign-off, partition and top
     - PASS, OPEN (routing)
     - FAIL (record), FAIL (levels, record)
     - PASS, FAIL (LVS; routing open)

The first version's whole runs failed only on the record, whose power figures
had fallen by more than 2% (partition 10.34 to 9.83 mW), and on the top's
check of the partition's verdict. The present version's
partition log:

.. code-block:: none

   leakage: 2784 cells held: 99 clock, 0 dont_touch, 2685 on port paths
   leakage: SL to L at 82 ps of slack or more: 520 tried, 456 kept, 64 taken back in 1 rounds
   leakage: SL to L at 43 ps of slack or more: 473 tried, 104 kept, 369 taken back in 6 rounds
   leakage: SL to L at 33 ps of slack or more: 240 tried, 1 kept, 239 taken back in 5 rounds
   leakage: cells swapped SL to L: 2193
   leakage: cells swapped L to R: 2920
   leakage: after:  SLVT 3608 (12.6%), LVT 7758 (27.1%), RVT 17209 (60.2%) of 28575 cells
   leakage: ss        setup    20.9 ps before,    21.5 after; hold    49.7 ps before,    49.6 after
   leakage: ff        setup   122.2 ps before,   122.2 after; hold    21.8 ps before,    21.8 after
   leakage: leakage at SS, standard cells: 0.4508 mW before, 0.3501 mW after

At SS the partition's leakage falls by 22% and the top's by 56%. In the dark
run the standard cells' leakage falls from 2.99 to 2.20 mW, and idle power
from 14.5% to 13.4% of full load.

Failed or not checked
---------------------

- The top laid out anew for the present version on the design of 1.0 fails LVS on one M6 short in the strip
  (``net6328`` to ``net6368`` at 171.39, 110.67 um), and sign-off's router
  check finds 842 violations against the release top's 836. The
  stage changes no wire: the short is in the routed database, whose route
  report holds one marker away from the blocks, and the ECO stage's router
  pass left 1,645 markers and kept the routed database. The first version's
  top routed without a short.
- The top is laid out anew whenever the partition's views change, and its
  timing moved from one layout to the next: the ECO stage read setup at SS of
  +14.2 ps on the release top and +8.8, +19.5 and +3.0 ps on the tops built on
  the partition views of an early trial, of the first version and of the present
  version. The last top's worst path in the ECO stage (``u_bank3/scan_out[1]`` to
  ``scan_out[13]``) reads +18.0 ps or more at sign-off and +11.0 ps flat.
- Flat hold at FF fell from +5.8 to +3.2 ps on the core_gclk to core_clk path
  of ``u_bank2`` (``u_corrector...xb[5]`` to ``u_capture.read_data[30]``),
  which the stage holds. The fall comes with the new top's clock tree.
- The partition's floor of 32 ps is a blanket margin for the joint-input
  model of flat timing, which the stage cannot apply on a partition alone, and
  it leaves most SLVT cells on paths between 14 and 32 ps.
- A step takes back every swapped cell on a broken path. In the last steps of
  each pass nearly every swap was taken back, so a finer take-back could keep
  more.
- The stage reports leakage at SS alone.
- The top's ECO stage runs again on every ``make``: when it keeps the routed
  database, its copy of ``7_route.odb`` keeps the older time, which is earlier
  than its stamp.
- The stage's own errors for a moved cell, a changed net or a master that is
  no twin were never seen to fire, and the stage has run under the router's
  tool alone, not under OpenROAD.
- Not run on these layouts: ``make handoff``, ``make image``, the floorplan,
  four-state and scan checks, and ``make test``.

Release 1.1
-----------

On the layouts of release 1.1 (the gated capture, built from RTL with the
present stage; ``make gds-cpnc_bank views gds-cpnc`` with eight threads on
``0b5ecf5``) the stage gave:

.. list-table::
   :header-rows: 1

   * - figure (stage log)
     - partition
     - top
   * - cells swapped SLVT to LVT, LVT to RVT
     - 5,458, 4,195
     - 1,842, 2,711
   * - SLVT share before, after
     - 33.7%, 13.7%
     - 12.3%, 4.3%
   * - leakage at SS before, after (mW)
     - 0.604, 0.350
     - 0.323, 0.157
   * - worst setup at SS after the stage, func (ps)
     - +12.3 (a scan output, held)
     - +14.2

The partition held 33.7% SLVT before the stage because the global route
stage's repair resized 4,608 cells while it met one scan output endpoint
(``runs/release_1_1.rst``). The whole runs on these layouts give setup +33.2 ps
at SS and hold +17.1 ps at FF on the partition, +18.5 ps and +9.1 ps on the
top, and ``make checks`` gives flat setup +12.0 ps at SS and flat hold +6.6 ps
at FF, SLVT 13.7% of the partition's cells, 4.3% of the top's and 12.0% of the
whole design's.
