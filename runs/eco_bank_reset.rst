Bank reset fix as a metal-only ECO of the partition
===================================================

Release 1.3.3 makes a bank reset of any width flush the elastic buffer
(design review rows 43 to 48, ``eco/README.rst``). The figures below come
from ``make eco-bank-reset`` in the working tree at commit ``07c6b32``, on
release 1.3's partition and release 1.3.2's top rebuilt to their recorded
digests, from the stage's own extraction, and from the whole sign-off runs
named below.

Cause and fix
-------------

The frozen ``cpnc_capture`` clears its write pointer only at ``bank_clk``
edges while the bank copy of the reset is low, and the core copy, released by
the pin, ended the read side's hold at the second ``core_clk`` edge. After a
pulse with no bank edge inside, the hold ended while the Gray synchronizer
still showed the old pointer, and the read side restarted from stale entries
at a wrong fill (``runs/bank_pulse.rst``). The core copy is now released by
the bank copy through its two flops and a third flop without reset, and while
it holds the read pointer stays at zero, where the write pointer restarts.

A first version had the third edge but let the read pointer follow the
synchronized pointer through the hold. A review with a delay model of the
routed partition found that the bank copy reaches the core copy's first flop
12.5 ps later at SS than Gray bit 0 reaches its synchronizer, so in a band of
about 12 of 888 bank clock phases the read pointer started at 1 and the first
word after the reset was never read. The same review timed the new crossing
as a synchronous path, 6.5 ps short of hold at FF, which the stage's own
report shows too (``u_bank_core_reset_sync.stage1/D``, -6.45 ps). The read
pointer's zeroing and ``constraints/cpnc_bank_eco3.sdc`` answer both.

The patch
---------

The ECO script's own search did not serve this change. On the first RTL it
found the join on the core copy's second flop but copied the read pointer's
logic behind it (26 cells), and its check after the edits had not finished
after 20 minutes. With ``--joins-carry`` it left those points to the join and
proved the patch with one spare flop and three gates in 20 s. With the
zeroing, synthesis folds the hold into the pointer's logic, the search found
72 points of difference and ran out of spare inverters. The patch is
therefore written by hand in ``eco/capture_edits.json``, and the script only
checks it (``--given``): 3,056 points simulated equal, and all 91 registers
that an edit reaches proved equal by z3.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - cells and nets
   * - core copy released by the bank copy
     - ``u_bank_core_reset_sync.stage1``'s data pin moves from its tie cell to
       ``_02966_``, the bank copy (the tie cell's net keeps one pin)
   * - third flop
     - ``spare_1_sdfhx1_core_clk_1`` takes ``stage2`` through the spare
       ``INVx2`` ``spare_1_invx2_2``; it stays in its scan chain
   * - the core copy's output
     - ``spare_1_nor2xp33_1`` gives ``stage2 & stage3`` (``eco3_released``)
       and ``spare_1_invx2_1`` its complement, which takes the two loads of
       ``stage2``'s output: the read side's hold and ``sts_bank_reset``
   * - read pointer at zero in the hold
     - each bit's data ANDed with ``eco3_released``: ``spare_1_and2x2_1``,
       and a NAND2 with an INV or a NOR2 of cluster 1 for the other two

The route of the 16 changed nets on M2 to M5 left no router violation. The
layers changed against release 1.3's partition are M1 to M5 and V1 to V4; M1
changes only where the tie cell's wire to the core copy's first flop was
removed. The stage's own timing through the taken cells keeps setup +181.4
ps at SS and hold +39.7 ps at FF (``reports/eco_setup_ss.rpt``,
``reports/eco_hold_ff.rpt``). It reads the partition's constraints alone, so
it still shows the new crossing at -6.45 ps of hold at FF; sign-off and flat
timing read ``constraints/cpnc_bank_eco3.sdc`` after them.

Sign-off
--------

``signoff run signoff/cpnc_bank_eco3.toml -j 8 --record`` on ``7f7d764``
(out folder ``build/signoff/cpnc_bank_eco3``, 587 s, 4.2 GB):

.. code-block:: none

   PASS  frozen       15 of 15 items passed, 74 s
   PASS  crossings    8 of 8 items passed, 101 s
   PASS  equiv        5 of 5 items passed, 314 s
   PASS  bench        15 of 15 items passed, 337 s
   PASS  gatesim      20 of 20 items passed, 489 s
   PASS  rtl          6 of 6 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 536 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 46 s
   SIGNOFF PASS cpnc_bank_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``runs/signoff.csv``)
     - release 1.3.3
   * - setup, SS
     - +5.8 ps
     - +5.8 ps
   * - hold, FF
     - +11.4 ps
     - +11.4 ps
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 16
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - power at the workload
     - 9.567 mW
     - 9.592 mW
   * - static IR drop
     - 0.28%
     - 0.28%
   * - line and branch coverage
     - 
     - 100%, 100%

Sign-off ran the bank pulse testbench at its eight phases in the coverage
and mutant checks, where each run ended with ``BENCH PASS``; its ``bench``
and ``gatesim`` checks run the top testbench around the partition alone. The
bank pulse testbench ran on the changed partition's routed netlist in ``make
bank-pulse-eco3-netlist`` on ``7f7d764``: every rule passes in all 22,848
trials at 17 phases, in 79 s, with no delays.

The top
-------

The top of release 1.3.3 is release 1.3.2's DEF, netlist and SPEF, which
``make`` copies and compares byte for byte, with the changed partition's GDS
and views. ``signoff/cpnc_eco3.toml`` has no ``[frozen]`` table, because
sign-off refuses a start that is the final layout itself (``error run:
frozen.start is the final layout itself`` on the first try). Its first whole
run failed ``levels``, because the partition's own run had not yet judged the
changed GDS, and ``record``, which has no row without ``--record``. The
partition's run came first after that, and ``signoff run
signoff/cpnc_eco3.toml -j 4 --record`` on ``7f7d764`` (out folder
``build/signoff/cpnc_eco3_record``, 1,400 s) gives:

.. code-block:: none

   OPEN  routing      4 of 7 items passed, 440 s
   PASS  gatesim      24 of 24 items passed, 701 s
   PASS  mutants      2 of 2 items passed, 1389 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cpnc_eco3 (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +15.1 ps at SS and hold +9.3 ps at FF, as for release 1.3.2. The
power figure of the top (an estimate, since the SRAM and the partitions
count only by their views) was 85.115 mW in this run and 46.747 mW in the
first run without ``--record``; ``--only power`` runs on release 1.3's and
1.3.2's layouts gave 46.563 and 46.747 mW on the same machine, against 84.83
and 85.015 mW recorded for them. The difference follows the kind of run, not
the layout, and its cause was not traced.

``make checks-eco3`` ran on the partition's run above and the top's first
whole run, whose layout, netlist and parasitics are the same as the recorded
run's. Every check passes (``runs/checks_eco3.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.2 (``runs/checks_eco2.rst``)
     - release 1.3.3
   * - flat setup, func at SS
     - +11.8 ps
     - +11.8 ps
   * - flat hold, func at FF
     - +9.3 ps
     - +9.3 ps
   * - core_clk insertion and skew at SS
     - 307.7 ps, 24.3 ps
     - 307.7 ps, 24.4 ps
   * - Gray pointer buses at SS
     - 115.8 ps, spread 9.0 ps
     - 115.9 ps, spread 9.1 ps
   * - idle power against full load, SS and TT
     - 9.4%, 5.9%
     - 9.4%, 5.9%
   * - SLVT share, partition, top, all
     - 13.1%, 3.6%, 11.5%
     - 13.1%, 3.6%, 11.5%
   * - scan shift
     - 20 chains
     - 20 chains, and the partition's 4 alone

What was not checked
--------------------

- Zero-delay runs cannot show what the third flop adds; only the delay
  model, which has no metastability, fails the copy without it (``make
  bank-pulse-delays-demo-chain``, ``runs/bank_pulse.rst``).
- The delay model covers two paths; the clock trees, the spread between the
  Gray bits and the reset pin's own paths are not modelled, nor is the FF
  corner's 5.3 ps difference.
- The netlist runs are zero-delay.
- The fresh clone's release runs (``doc/release_notes.rst``, Release runs
  of 1.3.3) covered release 1.3.3 alone, not the whole ``make signoff``.
