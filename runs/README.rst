Runs
====

One line for each run that decided something, newest last. Each record names
the commit that it ran on. Placement runs have no routing yet, so overflow and
DRC are empty. Area is standard-cell area with taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `Synthesis counts`_: partition, TAPS 3
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 1,909.5
   * - `Filter taps and partition size`_: partition, TAPS 4
     - synthesis
     -
     -
     -
     -
     -
     - 3,060.0
   * - `Placement timing`_: partition, TAPS 4, no setup repair
     - placement
     - -150.0
     - -1,468
     - -5.5
     -
     -
     - 3,400.0
   * - `Placement timing`_: top, flow-mode model
     - placement
     - -474.7
     - -14,669
     - +19.6
     -
     -
     - 2,527.4
   * - `Endpoint checks at the top`_: top, working copy
     - global placement (stopped)
     -
     -
     -
     -
     -
     -
   * - `Floorplan sizing`_, `Placement timing`_: partition, TAPS 4
     - placement
     - +16.4
     - 0
     - -7.3
     -
     -
     - 3,391.1
   * - `Placement timing`_: top, final outline
     - placement
     - +30.4
     - 0
     - +20.2
     -
     -
     - 2,572.2
   * - `Placement timing`_: partition, TAPS 3 as committed
     - placement
     - +51.7
     - 0
     - -8.6
     -
     -
     - 2,144.5
   * - `Synthesis counts`_: top as committed
     - synthesis
     - -2 (estimate)
     -
     -
     -
     -
     - 2,059.7
   * - `Placement timing`_: top as committed
     - placement
     - +41.6
     - 0
     - +28.6
     -
     -
     - 2,567.0

   * - `Placement timing`_: partition as committed, TAPS 4
     - placement
     - +19.1
     - 0
     - -5.5
     -
     -
     - 3,408.5
   * - `Placement timing`_: top as committed, TAPS 4
     - placement
     - +33.6
     - 0
     - +20.1
     -
     -
     - 2,573.4

   * - `Partition layout`_: first whole sign-off
     - final (extracted)
     - +26.5 (sign-off)
     - 0
     - +14.5 (sign-off)
     - 0
     - 12 (M4.W.2)
     - 3,713.6
   * - `Partition layout`_: M5 straps on the rails, ports buffered
     - final (extracted)
     -
     - 0
     -
     - 0
     - 0
     - 3,725.1
   * - `Partition layout`_: M5 straps every 2.7 um, sign-off PASS
     - final (extracted)
     - +19.1 (sign-off)
     - 0
     - +20.1 (sign-off)
     - 0
     - 0
     - 3,728.5
   * - `Top layout`_: first route
     - detailed route
     - +45.2
     - 0
     - -13.7
     - 0
     - 2,493 (router)
     - 3,079.0
   * - `Top layout`_: clock slew aim 30 ps
     - detailed route
     - +64.8
     - 0
     - -3.4
     - 0
     - 2,573 (router)
     - 3,126.1
   * - `Top sign-off`_: M8 straps at 12.5 um (drop 6.5%, sign-off slack passes)
     - detailed route
     - +44.3
     - 0
     - -8.3
     - 0
     - 2,435 (router)
     - 3,107.3
   * - `Top closure`_: M8 each rail every 6.25 um, two routing calls (drop 2.2%)
     - detailed route
     - +7.8 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 2,392 (router)
     - 3,112.1
   * - `Top closure`_: strip 12 rows taller, port buffers, SRAM clock buffers
     - detailed route
     - +4.7 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 2,475 (router)
     - 3,103.0
   * - `Top closure`_: M6 off the partitions' edge, M7 off the SRAMs' edges
     - detailed route
     - +3.7 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 2,954 (sign-off's router check)
     - 3,192.1
   * - `Top strip and pins`_: configuration fence west of SRAM 0, ports registered
     - detailed route
     - +13.7 (ECO stage)
     - 0
     - +9.3 (ECO stage)
     - 0
     - 1,944 (router)
     - 3,154.9
   * - `Top strip and pins`_: the unit's gates fenced
     - detailed route
     - +7.3 (ECO stage)
     - 0
     - +9.8 (ECO stage)
     - 0
     - 1,895 (router)
     - 3,112.2 (global route)
   * - `Top strip and pins`_: SRAM pin access, soft keep-out
     - detailed route
     - +20.2 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 1,744 (sign-off's router check)
     - 3,061.4
   * - `Top strip and pins`_: the router's mender between its calls
     - detailed route
     - +20.0 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 1,036 (sign-off's router check)
     - 3,061.4
   * - `Top strip and pins`_: one M5 track blocked at each close SRAM pin pair
     - detailed route
     - +19.7 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 836 (sign-off's router check)
     - 3,061.4
   * - `Phase sweep`_: RTL, latency and deskew over the bank clocks' phases
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - `Bank clock gates`_: partition with the capture's data flops gated
     - final (extracted)
     - +17.4 (sign-off)
     - 0
     - +18.6 (sign-off)
     - 0
     - 0
     - 3,623.9
   * - `Layouts of release 1.1`_: partition, release run in a fresh clone of
       278a90f
     - final (extracted)
     - +33.2 (sign-off)
     - 0
     - +17.1 (sign-off)
     - 0
     - 0
     - 3,663.6
   * - `Layouts of release 1.1`_: top, release run in a fresh clone of 278a90f
     - final (extracted)
     - +18.5 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 836 (sign-off's router check)
     - 3,067.1
   * - `Latency under bank clock drift`_: RTL, every word's latency while the
       bank clocks drift
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - `Global route repair`_: partition on 1a44956, whole design sized
     - ECO stage
     - +17.7
     - 0
     - +16.5
     -
     -
     - 3,618.0
   * - `Global route repair`_: partition, repair kept to failing paths
     - ECO stage
     - +17.3
     - 0
     - +17.5
     -
     -
     - 3,607.5
   * - `core_gclk arrival`_: partition on 9c451fe, offset in the constraints
     - final (sign-off timing)
     - +14.5
     - 0
     - +10.1
     -
     -
     - 3,625.4
   * - `Latency under bank clock drift`_: RTL on 06a3737, capture unit of
       release 1.2, 207 runs pass
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - `Phase sweep`_: RTL on 06a3737, release 1.2, latency 23 at every point
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - `Layouts of release 1.2`_: top on 06a3737, outputs from the partitions
     - placement
     - -9.6
     -
     -
     -
     -
     -
   * - `Layouts of release 1.2`_: flat timing on 06a3737, half-cycle slip paths
     - make checks
     - -8.5
     -
     -
     -
     -
     -
   * - `Layouts of release 1.2`_: flat timing on 7db5625, recovery floor 12 ps
     - make checks
     - +6.3
     -
     - +8.9
     -
     -
     -
   * - `Layouts of release 1.2`_: partition on ec73cf1, whole sign-off
     - sign-off
     - +5.0
     - 0
     - +13.6
     -
     - 0
     - 3,590.1
   * - `Layouts of release 1.2`_: top on ec73cf1, whole sign-off
     - sign-off
     - +16.5
     - 0
     - +10.7
     -
     - 836
     - 2,977.6
   * - `Layouts of release 1.2`_: partition, release run in a fresh clone of
       63c055e
     - final (extracted)
     - +5.0 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 0
     - 0
     - 3,590.1
   * - `Layouts of release 1.2`_: top, release run in a fresh clone of 63c055e
     - final (extracted)
     - +16.5 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 836 (sign-off's router check)
     - 2,977.6
   * - `Partition mutants of release 1.2`_: CORDIC and lane survivors proved
       out of reach, 79670b5
     - property proofs
     -
     -
     -
     -
     -
     -
   * - `core_gclk arrival`_: check against the top of 63c055e, late edge
       17.3 ps outside the pair
     - make checks
     -
     -
     -
     -
     -
     -
   * - `core_gclk arrival`_: partition on d1600df, window for both trees,
       release run in a fresh clone
     - final (extracted)
     - +2.3 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - 3,614.7
   * - `core_gclk arrival`_: top on d1600df, release run in a fresh clone
     - final (extracted)
     - +20.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 836 (sign-off's router check)
     - 2,984.7
   * - `Mutant equivalence proofs`_: top mutants 93 and 110, 72e8af0
     - equivalence proofs
     -
     -
     -
     -
     -
     -
   * - `STATUS activity fields`_: top RTL and synthesis with the patch of
       release 1.3.1, on 84de0b1
     - synthesis
     - -38.8 (estimate)
     - -117
     -
     -
     -
     - 3,114.4
   * - `Configuration word at a core reset`_: RTL on 25b8ca1, one miss
     - testbench
     -
     -
     -
     -
     -
     -
   * - `Worst endpoint by class`_: both levels laid out again on f3a1762
     - final (flow's extraction)
     - +3.6 (scan input)
     -
     - -1.2 (output port; sign-off +9.4)
     -
     -
     -
   * - `Spare cells`_: partition on 39d8d2d, 292 spares, sign-off timing and
       layout
     - final (extracted)
     - +4.6 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0 (router)
     - 3,682.3 (flow)
   * - `Spare cells`_: top on 39d8d2d, 317 spares, sign-off timing
     - final (extracted)
     - +16.8 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 840 (router, at the SRAMs)
     - 3,062.8 (flow)
   * - `Scan of the falling-edge flops`_: partition on 3baa682, lock-up latch
       in chain 2, whole sign-off
     - sign-off
     - +1.8
     - 0
     - +9.9
     -
     - 0
     - 3,612.5
   * - `Scan of the falling-edge flops`_: top on that partition, whole
       sign-off
     - sign-off
     - -2.2
     - -4.7
     - +10.3
     -
     - 837
     - 3,001.9
   * - `Layouts of release 1.3`_: both levels on 76f1ab1
     - final
     - +5.8 (partition), +19.5 (top)
     -
     - +11.4, +9.3
     - 0
     - 836 (top, pending)
     - 3,653.1, 2,983.8
   * - `ECO of release 1.3.1`_: changed top on 76f1ab1, sign-off FAIL
     - final
     - +16.1
     -
     - +9.3
     - 0
     - 836
     - 2,983.8
   * - `ECO of release 1.3.1`_: script of b631133, sign-off OPEN, flat setup +4.7
     - final
     - +9.3 (sign-off)
     -
     - +9.3 (sign-off)
     - 0
     - 836
     - 2,983.8
   * - `ECO of release 1.3.1`_: script of 33d7966, sign-off OPEN, flat setup +11.8
     - final
     - +15.4 (sign-off)
     -
     - +9.3 (sign-off)
     - 0
     - 836
     - 2,983.8
   * - `Root gates at the release of a core reset`_: RTL of releases 1.3.1 and
       1.3.2 on e3ac567, and with gaps in the traffic on 0f51c6f, 1.3.1 OPEN
       on one or two missing edges at each gate
     - testbench
     -
     -
     -
     -
     -
     -
   * - `Configuration word at a core reset, release 1.3.2`_: patched RTL on
       f5bbe20 passes every rule, release 1.3.1's netlist misses one
     - testbench
     -
     -
     -
     -
     -
     -
   * - `ECO of release 1.3.2`_: first build on 1.3.1's final top, tap on the
       INVx1 after bank_rst_n, u_bank0/core_rst_n -54.5 in the stage's timing
     - final
     - -54.5 (stage)
     -
     -
     - 0
     -
     - 2,983.8
   * - `ECO of release 1.3.2`_: taps by slack, drive and distance, each behind
       a spare buffer, on b2d013c, sign-off OPEN
     - final
     - +15.1 (sign-off)
     -
     - +9.3 (sign-off)
     - 0
     - 836
     - 2,983.8
   * - `Bank reset pulses on the partition`_: frozen RTL FAIL in 10,699 of
       22,848 trials, release 1.3.3's copy PASS, on e5a3562
     - testbench
     -
     -
     -
     -
     -
     -
   * - `Bank reset pulses on the partition`_: rule first and the delay model
       on 2fc3ed6, frozen RTL FAIL in 10,609 of 22,848 trials, release
       1.3.3's copy PASS at zero delay and in 40 delay runs, FAIL on first
       without its zeroing from 637 to 648 ps
     - testbench
     -
     -
     -
     -
     -
     -
   * - `ECO of release 1.3.3`_: the partition on its spares, one flop and
       eight gates by hand, on 7f7d764, sign-off PASS
     - final
     - +5.8 (sign-off)
     -
     - +11.4 (sign-off)
     - 0
     - 0
     - 3,653.1
   * - `ECO of release 1.3.3`_: release 1.3.2's top with the changed
       partition, on 7f7d764, sign-off OPEN on the SRAM pin-edge row alone
     - final
     - +15.1 (sign-off)
     -
     - +9.3 (sign-off)
     - 0
     - 836
     - 2,983.8
   * - `Stale training flags after a DELAY write or a bank reset`_: the
       realign run, resets to R+46, fresh patterns and seven demo copies,
       release 1.3.3's RTL FAIL in 187 of 345 trials, release 1.3.4's RTL and
       netlist PASS
     - testbench
     -
     -
     -
     -
     -
     -
   * - `Release 1.3.4 top`_: new run of the top over release 1.3.3's
       partition, 73 pins moved, frozen FAIL
     - final
     - +14.1 (flow)
     - 0
     - +11.1 (flow)
     - 0
     - 840 (router)
     -
   * - `Release 1.3.4 top`_: release 1.3's pins kept, on 43ed5e2, sign-off
       OPEN on the SRAM pin-edge row alone, partition PASS
     - final
     - +17.1 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 836
     - 3,013.5

.. _STATUS activity fields: eco_status_patch.rst
.. _Release 1.3.4 top: eco_deskew.rst
.. _Stale training flags after a DELAY write or a bank reset: realign.rst
.. _Bank reset pulses on the partition: bank_pulse.rst
.. _ECO of release 1.3.3: eco_bank_reset.rst
.. _Root gates at the release of a core reset: gate_release.rst
.. _Layouts of release 1.3: release_1_3.rst
.. _ECO of release 1.3.1: eco_status_activity.rst
.. _ECO of release 1.3.2: eco_reset.rst
.. _Scan of the falling-edge flops: scan_falling_edge.rst
.. _Layouts of release 1.2: release_1_2.rst
.. _Partition mutants of release 1.2: unit_mutants_1_2.rst
.. _Mutant equivalence proofs: mutant_proofs.rst
.. _Configuration word at a core reset, release 1.3.2: reset_word_eco2.rst
.. _Configuration word at a core reset: reset_word.rst
.. _Worst endpoint by class: path_classes.rst
.. _Spare cells: spare_cells.rst
.. _Global route repair: route_repair.rst
.. _core_gclk arrival: gclk_arrival.rst
.. _Phase sweep: phase_sweep.rst
.. _Latency under bank clock drift: latency_drift.rst
.. _Top closure: top_closure.rst
.. _Bank clock gates: bank_clock_gates.rst
.. _Layouts of release 1.1: release_1_1.rst
.. _Top strip and pins: top_strip_and_pins.rst
.. _Partition layout: partition_layout.rst
.. _Top layout: top_layout.rst
.. _Top sign-off: top_signoff.rst
.. _Synthesis counts: synthesis_counts.rst
.. _Filter taps and partition size: taps_choice.rst
.. _Placement timing: placement_timing.rst
.. _Endpoint checks at the top: endpoint_checks.rst
.. _Floorplan sizing: floorplan_sizing.rst

Hold at placement is read with ideal clocks. Synthesis slack is synthesis's own
estimate of the layout.
