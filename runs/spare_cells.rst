Spare cells
===========

Release 1.3 is a revision of the base layers, and it adds spare cells to both
levels so that later fixes can be made in the metal layers alone. The spares
stage (``flow/spares.tcl``) runs after global placement and before scan
stitching, and writes ``3_spares.odb``, which ``3_stitch`` reads.
``doc/handoff.rst`` describes the clusters and how an ECO uses them, and
``doc/spares_cpnc_bank.rst`` and ``doc/spares_cpnc.rst`` list every spare.

Plan
----

The clusters stand on a regular grid over each level's standard-cell area, so
that every point of it lies within 25 um (Manhattan) of a cluster centre. The
partition's core of 62.6 x 101.0 um takes 3 x 4 clusters, 23.1 um at most from a
centre. The top's strip is 27.0 um tall, which leaves 11.5 um along it, so 12
clusters in one row (22.4 um apart) leave 24.7 um at most. The rows under the
partitions belong to the south ports' buffers and are left out. The westernmost
centre falls inside the configuration unit's fence, and that cluster holds the
gates twice and five flops on ``core_clk``, all of them members of the fence's
group. The stage measures the distance on every row's edges every 0.25 um and
stops above 25 um. With the partition's grid set to 2 x 2 in a scratch copy it
stopped as it should:

.. code-block:: none

   spares: 4 clusters, largest distance to a cluster centre 40.91 um at 0.43 1.08
   Error: spares.tcl, 161 the point 0.43 1.08 lies 40.91 um from the nearest spare cluster centre, over the 25.0 um aimed at

A cluster holds 22 gates, its own TIELOx1 and one SDFHx1 for each clock domain
whose flops already stand in its part of the area (at least four of them). The
plan's gate mix had two NAND2 and two NOR2. It gave 268 spares in the
partition, 0.97% of the final cells, so a third of each was added.

.. list-table:: Spares
   :header-rows: 1

   * - level
     - clusters
     - gates
     - flops
     - tie cells
     - share of cells
     - largest distance (um)
   * - partition
     - 12
     - 264
     - 16 (12 ``core_gclk``, 2 ``core_clk``, 2 ``bank_clk``)
     - 12
     - 1.06% of 27,551
     - 23.1
   * - top
     - 12
     - 286
     - 18 (10 ``top_gclk``, 3 + 5 ``core_clk``)
     - 13
     - 1.36% of 23,235
     - 24.7

Gates, tie cells and tie nets are dont_touch from the spares stage on. The
flops are free until the clock trees are built, because the tree builder stops
on a dont_touch flop (ODB-0370), and dont_touch from then on. The placement
stage holds them dont_touch around its repair alone. In the final layouts
every spare has its master, and none lies more than 5.3 um from where the
stage placed it (``make spare-tables``, which fails above 8 um).
``make spare-tables-demo`` shows that check failing on a copy of the partition's
DEF with one spare given another master, one moved 10 um and one removed.

Scan chains
-----------

The stitch stage takes every spare flop into its domain's chain. The
partition's chains grew from 528, 784, 783 and 783 flops to 530, 788, 788 and
788, and the top's from 782 each to 786 and 787. The first build let the bank
chain end on ``spare_2_sdfhx1_bank_clk_1``, the nearest free-running flop to
the natural last one behind a clock gate. That flop keeps its SDFHx1 and stood
23 um east of the old end, an SDFHx4 after repair, and its path to
``scan_out[0]`` became the placement's worst:

.. code-block:: none

   The worst path runs from spare_2_sdfhx1_bank_clk_1/CLK to scan_out[0], with slack -38.560.

``flow/stitch.tcl`` now treats a spare as it treats a synchronizer's first
stage: it is moved mid-chain and never chosen as the end, and the chain check
fails on a chain that ends on one. Apart from reading ``3_spares.odb``, this is
the only change to the stitch stage. The bank chain ends on
``u_capture.entry_valid[0]`` again, no chain of either level ends on a spare,
and the scan shift of ``make check-scan-*`` passes through all 20 chains.

Runs
----

Both levels were built on the scripts of ``39d8d2d`` with ``make
final-cpnc_bank gds-cpnc_bank views final-cpnc gds-cpnc PNR_THREADS=4
THREADS=4``. Both netlists of synthesis, the partition's global placement and
the top's floorplan are the same as in the release run of ``d1600df``. The
top's global placement differs, because it is driven by the new partition's
timing model. Sign-off ran as ``signoff run
signoff/cpnc_bank.toml --only timing,layout -j 4`` and ``--only
equiv,structure,lvs``, and on the top as ``--only timing``, into
``build/signoff_spares``. ``make check-floorplan-* check-slvt-* check-scan-*
check-clocks check-power`` then ran with ``CHECK_SIGNOFF_<level>`` set to those
folders, so every check read routed netlists and extracted parasitics as the
release run of ``d1600df`` did. The before column is that release run.

.. list-table:: Partition
   :header-rows: 1

   * - figure
     - 1.2 (``d1600df``)
     - with spares
   * - cells, fill and taps aside (final stage)
     - 27,241
     - 27,551 (292 spares)
   * - cell area with taps (final stage)
     - 3,647.5 um2
     - 3,682.3 um2 (27.0 in spares)
   * - utilization (``check-floorplan``, 53 to 63%)
     - 57.7%
     - 58.2%
   * - SLVT share
     - 13.5%
     - 13.8%
   * - leakage of the standard cells at SS, after recovery
     - 0.3516 mW
     - 0.3649 mW (0.0009 in spares)
   * - sign-off setup, hold
     - +2.3 ps, +9.4 ps
     - +4.6 ps, +8.4 ps
   * - sign-off power
     - 9.437 mW
     - 9.512 mW
   * - final stage at SS setup, at FF hold (the flow's timer)
     - +3.5 ps, -10.9 ps
     - +2.0 ps, -10.5 ps

.. list-table:: Top
   :header-rows: 1

   * - figure
     - 1.2 (``d1600df``)
     - with spares
   * - cells, fill and taps aside (final stage)
     - 22,678
     - 23,235 (317 spares)
   * - cell area with taps (final stage)
     - 3,012.6 um2
     - 3,062.8 um2 (29.5 in spares)
   * - utilization (``check-floorplan``, 47 to 57%)
     - 53.2%
     - 54.1%
   * - SLVT share
     - 3.3%
     - 3.4%
   * - leakage of the standard cells at SS, after recovery
     - 0.1254 mW
     - 0.1280 mW (0.0010 in spares)
   * - sign-off setup, hold
     - +20.7 ps, +8.5 ps
     - +16.8 ps, +11.5 ps
   * - router markers at the SRAMs' pin edges (ECO stage)
     - 836
     - 840

.. list-table:: Whole design (``make check-clocks check-power``)
   :header-rows: 1

   * - figure
     - 1.2 (``d1600df``)
     - with spares
   * - idle standard-cell power against full load, SS and TT
     - 9.4%, 5.8%
     - 9.6%, 5.9%
   * - dark and full-load standard-cell power at SS
     - 4.65 mW, 49.59 mW
     - 4.78 mW, 49.94 mW
   * - flat setup at SS, hold at FF (functional mode)
     - +14.9 ps, +8.5 ps
     - +8.1 ps, +11.6 ps
   * - core_clk insertion and skew at SS
     - 310.1 ps, 19.3 ps
     - 310.9 ps, 18.7 ps
   * - core_gclk late edge at the partition pins, SS (limit 11.2 ps)
     - +4.8 ps
     - +9.5 ps
   * - core_gclk late edge at the partition pins, FF (limit 7.3 ps)
     - +2.8 ps
     - +6.2 ps

Every check passed. In the partition the spares account for 292 of the 310 new
cells and 27.0 of the 34.8 um2. Their own leakage is 0.9 uW of the 13.3 uW
added, and the rest came from the recovery stage, which left 117 more SLVT
cells. The flat worst setup path lies in a corrector lane of ``u_bank1``
(``center_term[1]`` to ``h0[10]``), with no spare on it.

In the top the spares are 317 of the 557 new cells and 29.5 of the 50.2 um2,
and the rest is mostly hold buffers (2,155 against 2,044) and repair buffers
(1,579 against 1,394). The top was rebuilt on the new partition's views, so a
second top was built from the same views without its own spares. It came out
at 22,346 cells, 2,979.1 um2 and 0.1207 mW, which is 332 cells under 1.2 with
1,770 hold buffers. The top's repair moves by a few hundred cells between such
runs, so one pair of runs does not show how much of the extra repair the
spares cause.

Not checked
-----------

- No whole sign-off was run. The function group, the DRC deck, the top's
  layout group (placement, routing, DRC and LVS) and the record check were
  left out. The top's pending entry counts 836 markers at the SRAMs' pin
  edges, and the ECO stage now counts 840, so that entry needs the figure of
  the next whole run.
- The four-state checks and ``make equiv`` read the synthesized and globally
  placed netlists, which the spares do not change, and were not rerun. The
  hand-off model check and ``make handoff`` were not run.
- The core_gclk late edge kept 1.7 ps (SS) and 1.1 ps (FF) of the window in
  the partition's constraints, against 6.4 and 4.5 ps before.
- ``runs/checks.rst`` was not rewritten, because these runs read sign-off
  folders of partial runs.
- The ECO stage runs again on every make call, because its copy of the routed
  database keeps that database's older time. Its result does not change.
