Placement timing
================

Both levels are timed after detailed placement at SS (0.63 V, 100 C) with the
scan flops swapped in, the constraints of ``constraints/`` (5% OCV derates,
27 ps setup and 8 ps hold uncertainty), ideal clocks and wires estimated from the
placement. The partition's clocks are its ports. The top's gated clocks pass the
root clock gates, and the partitions enter as their slow-corner models.

Without setup repair the partition with ``TAPS`` = 4 missed by 150 ps. The worst
path ran through the full adders of lane 6's four-tap sum into its result
register. That register had been sized up to SDFHx4 to drive the output port, and
the AO221x1 in front of it then took 116 ps into the larger D pin:

.. code-block:: none

   1   10.5  167.3  116.0  961.3 ^ _30974_/Y (AO221x1_ASAP7_75t_R)
             169.3   10.8  972.1 ^ u_corrector.g_lane[6].u_lane.result[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
                                  -150.0   slack (VIOLATED)

Setup repair on the placement (``repair_timing -setup`` before detailed
placement) now closes this. At the top the partitions' ``scan_en`` pins missed by
up to 475 ps, because the partition's model had been written in the flow mode,
where ``scan_en`` gets a whole cycle inside the partition. The model is now
written in the functional mode, with ``scan_en`` held low.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - SLVT
   * - partition, TAPS 4, no setup repair, 62.2 x 106.9 um
     - -150.0
     - -1,468
     - -5.5
     - 52.9%
     - 20.4%
   * - partition, TAPS 4, setup repair, 63.5 x 103.1 um
     - +16.4
     - 0
     - -7.3
     - 53.6%
     - 21.8%
   * - partition, TAPS 3 as committed, 63.5 x 103.1 um
     - +51.7
     - 0
     - -8.6
     - 33.9%
     - 24.6%
   * - top working copy, flow-mode partition model, no setup repair
     - -474.7
     - -14,669
     - +19.6
     - 71.1%
     - 7.5%
   * - top working copy, functional model, setup repair, final outline
     - +30.4
     - 0
     - +20.2
     - 47.3%
     - 10.5%
   * - top as committed (a4074d6), TAPS 3
     - +41.6
     - 0
     - +28.6
     - 47.2%
     - 9.5%
   * - partition as committed (26aad76), TAPS 4
     - +19.1
     - 0
     - -5.5
     - 53.9%
     - 24.0%
   * - top as committed (26aad76), TAPS 4
     - +33.6
     - 0
     - +20.1
     - 47.3%
     - 9.9%

The first TAPS 4 runs and the top's working copy used the committed flow of
c378812 with the design package copied at ``TAPS`` = 4 and the top's RTL before
it was committed. The last two rows are the design as committed on commit
26aad76, which sets ``TAPS`` = 4. Hold is read with ideal clocks and is left to
the clock tree stage. The worst setup ends there are lane 7's centre-tap term in
the partition (+19.1 ps) and the configuration's delay registers at the top
(+33.6 ps). The netlists of both levels after global placement were proved equal
to their RTL with ``scan_en`` held low (``make equiv-cpnc_bank``,
``make equiv-cpnc``). No slew, capacitance or fanout limit is broken at either level.

Each layout stage takes 1 to 10 s on 4 threads, and a level from synthesis to
placement under 40 s.
