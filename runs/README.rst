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
   * - `synthesis_counts.rst`_: partition, TAPS 3
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 1,909.5
   * - `taps_choice.rst`_: partition, TAPS 4
     - synthesis
     -
     -
     -
     -
     -
     - 3,060.0
   * - `placement_timing.rst`_: partition, TAPS 4, no setup repair
     - placement
     - -150.0
     - -1,468
     - -5.5
     -
     -
     - 3,400.0
   * - `placement_timing.rst`_: top, flow-mode model
     - placement
     - -474.7
     - -14,669
     - +19.6
     -
     -
     - 2,527.4
   * - `endpoint_checks.rst`_: top, working copy
     - global placement (stopped)
     -
     -
     -
     -
     -
     -
   * - `floorplan_sizing.rst`_, `placement_timing.rst`_: partition, TAPS 4
     - placement
     - +16.4
     - 0
     - -7.3
     -
     -
     - 3,391.1
   * - `placement_timing.rst`_: top, final outline
     - placement
     - +30.4
     - 0
     - +20.2
     -
     -
     - 2,572.2
   * - `placement_timing.rst`_: partition, TAPS 3 as committed
     - placement
     - +51.7
     - 0
     - -8.6
     -
     -
     - 2,144.5
   * - `synthesis_counts.rst`_: top as committed
     - synthesis
     - -2 (estimate)
     -
     -
     -
     -
     - 2,059.7
   * - `placement_timing.rst`_: top as committed
     - placement
     - +41.6
     - 0
     - +28.6
     -
     -
     - 2,567.0

   * - `placement_timing.rst`_: partition as committed, TAPS 4
     - placement
     - +19.1
     - 0
     - -5.5
     -
     -
     - 3,408.5
   * - `placement_timing.rst`_: top as committed, TAPS 4
     - placement
     - +33.6
     - 0
     - +20.1
     -
     -
     - 2,573.4

.. _synthesis_counts.rst: synthesis_counts.rst
.. _taps_choice.rst: taps_choice.rst
.. _placement_timing.rst: placement_timing.rst
.. _endpoint_checks.rst: endpoint_checks.rst
.. _floorplan_sizing.rst: floorplan_sizing.rst

Hold at placement is read with ideal clocks. Synthesis slack is synthesis's own
estimate of the layout.
