Core-reset fixes as a second metal-only ECO
===========================================

Release 1.3.2 fixes two defects of a core reset on release 1.3.1's final top
database (design review rows 33 to 42, ``eco/README.rst``). The figures below
come from ``make eco-reset`` in the working tree at commit ``b2d013c`` on the
layouts of ``76f1ab1``, rebuilt to both recorded digests (release 1.3 against
``eco/base_digests.txt``, release 1.3.1 against ``eco/status_digests.txt``),
from the stage's own extraction, and from the whole run ``signoff run
signoff/cpnc_eco2.toml -j 6 --record`` on its output.

What the stage did
------------------

The twice-patched synthesis adds no register. Six registers differ from
1.3.1's layout in their data, and the patch changes each at its own data pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - change
   * - ``act_seen[0]`` to ``act_seen[3]``
     - input A of each register's AND2 (``_24008_`` to ``_24011_``) moves from
       a copy of ``rst_n`` to ``eco2_tap_1``, a spare BUFx4 beside the driver
       of ``net285``, a copy of ``bank_rst_n`` in the tree to the partitions;
       ``act_seen[3]`` lies 65 um east and takes two strip repeaters
   * - ``hold_count[7]``
     - its old data net joined as ``old | ~rst_n`` on a spare NAND2 and INV
       of strip cluster 8, reading a copy of ``rst_n`` through a spare
       buffer beside its driver
   * - ``in_ready``
     - the old term at input C of its OA211 joined as ``old & bank_rst_n`` on
       the spare AND2 of strip cluster 1, which reads ``bank_rst_n`` from the
       west end of the partitions' tree (the input of the buffer that drives
       ``u_bank0/core_rst_n``) through a spare buffer and one repeater
   * - every edit
     - 5,722 points simulated equal, 42 registers reached by an edit proved
       equal by z3

The first build tapped the output of the INVx1 after ``bank_rst_n``, which
feeds the tree to every partition, and ran five strip repeaters to the west
end. It cost the existing reset path into ``u_bank0`` 154 ps (from +98.8 ps
to -54.5 ps at SS in the stage's own timing), and a rebuild ran out of
spare repeaters on the way. The patch now takes a tap only where the
driver's setup slack keeps 80 ps, prefers drivers stronger than x1 and the
nearest of them, puts a spare buffer beside the tapped driver to take the
patch's loads, and gives loads that lie in two directions a chain each. The
same path now keeps +66.5 ps (1.3.1: +98.8 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares taken
     - 9: 3 gates (NAND2, INV, AND2) and 6 buffers (3 tap buffers, 3
       repeaters) in strip clusters 1, 2, 3, 7, 8 and 10; none in the
       configuration cluster and no flop
   * - gate inputs reconnected
     - 4 (the AND2 gates of ``act_seen``)
   * - nets rerouted
     - 22, with every other net held as special wiring: 11 new nets, 6 tie
       nets of the spares taken and 5 base nets whose pins changed
   * - layers changed against release 1.3.1
     - M1 to M5 and V1 to V4; M6 to M9 and V5 to V8 unchanged
   * - layers changed against release 1.3
     - M1 to M5 and V1 to V4, as for release 1.3.1
   * - new paths, the stage's extraction
     - setup +59.7 ps at SS (``bank_rst_n`` to ``in_ready``), hold +80.3 ps
       at FF (``hold_count[7]``)
   * - ``u_bank0/core_rst_n``, the stage's extraction at SS
     - +66.5 ps (release 1.3.1: +98.8 ps)
   * - spares left in the configuration cluster
     - 38 gates (NAND2 8, AOI22 5, AOI21 2, INV 3, NOR2 2, XOR2 3, XNOR2 3,
       BUFx2 6, BUFx4 6), no flop, as after release 1.3.1
   * - spares left by the clock root (strip clusters 7 and 8)
     - 23 and 22 gates, 2 flops each

Every net of the change lands on cell pins, which are M1 shapes in this kit,
so M1 and V1 change with any connection. The six tie nets of the spares taken
are routed again on M1 to M3 after their inputs are freed. M4 and M5 change
because five base nets whose pins changed (two copies of ``rst_n``, one of
``bank_rst_n`` and two data nets) carried wires on them and are routed again
whole. The route of the changed nets made none of the 836 router markers,
which are the base's own at the SRAMs' pin edge.

Sign-off of the changed top
---------------------------

The whole run on commit ``b2d013c`` with the ``cpnc_eco2:routing`` row of
``signoff/pending`` gives ``SIGNOFF OPEN`` with routing open alone and 30
checks passed. A first whole run, started before that row was written, gave
``SIGNOFF FAIL`` on routing alone with the same figures.

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  faults       1 of 1 items passed
   OPEN  routing      4 of 7 items passed
   SIGNOFF OPEN cpnc_eco2 (not signed off): 30 passed; open: routing

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1
     - release 1.3.2
   * - setup slack, whole design (SS, OCV, uncertainty)
     - +15.4 ps
     - +15.1 ps
   * - hold slack, whole design (FF)
     - +9.3 ps
     - +9.3 ps
   * - power at SS, workload (an estimate: typical SRAM view)
     - 84.836 mW
     - 85.015 mW
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - router markers
     - 836 (base)
     - 836 (base)

Project checks on the changed top
---------------------------------

``make checks-eco2`` on that sign-off output passes every check
(``runs/checks_eco2.rst``), with the scan shift through all 20 chains of the
changed top's netlist added to release 1.3.1's list.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3.1
     - release 1.3.2
   * - flat setup at SS
     - at least +10 ps (release 1.3)
     - +11.8 ps
     - +11.8 ps
   * - flat hold at FF
     - at least 0
     - +9.2 ps
     - +9.3 ps
   * - idle power against full load, SS and TT
     - at most 12% at SS (release 1.3), 15% in the specification
     - 9.4%, 5.9%
     - 9.4%, 5.9%
   * - utilization of the strip
     - 52%
     - 53.2%
     - 53.2%
   * - SLVT share of the top's cells
     - at most 32%
     - 3.6%
     - 3.6%
   * - ``core_gclk`` late edge at the partition pins, SS and FF
     - up to +11.2 ps and +7.3 ps
     - +10.9 ps, +6.9 ps
     - +10.9 ps, +6.9 ps
   * - scan shift, 20 chains
     - every bit out as shifted in
     - not run on the changed top
     - 64 of 64 on each chain

Runs of the fixes
-----------------

.. list-table::
   :header-rows: 1

   * - target
     - design
     - result
   * - ``make reset-word-eco2``
     - twice-patched RTL
     - PASS, every rule at all 192 trials, ``ready_in_reset`` 0 failures in
       2,556 checks, no pending row
   * - ``make reset-word-eco2-netlist``
     - the changed top's final netlist with the partition's
     - PASS, every rule
   * - ``make gate-release-eco2``
     - twice-patched RTL
     - PASS, 28 trials with and without gaps, edge rule 0 failures in
       414,640 checks
   * - ``make gate-release-eco2-netlist``
     - the changed top's final netlist with the partition's
     - PASS, 28 trials
   * - ``make gate-release``
     - release 1.3.1's RTL
     - OPEN on the row ``gate_release``: edge rule 155 failures, no effect
       on words, ``eq_valid``, ``STATUS`` or latency
   * - ``make reset-word-eco2-demo``, ``make gate-release-demo``, ``make
       gate-release-demo-hold``
     - doctored copies
     - each judgement fails on the rule it must
   * - ``make eco2-checks``
     - twice-patched copy
     - model tests, unit testbenches, four-state run, 16 of 16 bench runs
       with the core reset monitor pass; its demo fails the 4 status runs

What was not run: the netlist runs are without delays, so they show the
logic and not the timing, which sign-off's slack and the stage's reports give.
The gap trials end before each bank's first training word, so words are not
compared while traffic pauses.
