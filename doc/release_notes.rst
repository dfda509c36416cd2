Release notes
=============

Release 1.3.4
-------------

Release 1.3.4 lets only fresh training words align the banks (design review
rows 49 to 53). The aligned state is set only by four training words that
were written after the latest reset of their bank and are read with the
``DELAY`` values in force. The deskew masks the set term in the cycle after a
``DELAY`` change, and clears a bank's training flags and reads them as zero
while its reset holds. Releases 1.3 to 1.3.3 keep the defect, listed under
``realign`` in ``signoff/pending``: a ``DELAY`` write whose first cycle meets a
training pattern's flag read, or a bank reset while a pattern is in the delay
line, set the aligned state again and let misaligned words leave valid
(``runs/realign.rst``). The interface's ``DELAY``-write row no longer has an
exception.

The change reaches every training flag flop beside the SRAMs, so the top is a
new run of its frozen flow from the patched RTL, with release 1.3's pins, over
release 1.3.3's partition, which is unchanged (``runs/eco_deskew.rst``). The
top needs new masks for every layer. Its ports, pins and outline are release
1.3's.

.. list-table::
   :header-rows: 1

   * - layout
     - SHA-256 of the GDS, built in the working tree from the inputs of ``43ed5e2``
   * - ``cpnc_bank``, release 1.3.4 (release 1.3.3's)
     - ``f94265748ef3fb3947912a78f61049c3c5f53928d08a463a600efba7ee5a108a``
   * - ``cpnc``, release 1.3.4
     - ``6e1e8b1a9c9475550515a9323c271246eeb9f9111c2a1149d5d6b78565565b52``

Release runs of 1.3.4
---------------------

A fresh clone of ``fd69ac7`` with an empty build folder ran ``make signoff``
with ``SIGNOFF_FLAGS=--release`` and ``SIGNOFF_JOBS=8`` in 67 min 39 s. It
rebuilt release 1.3's partition and top, release 1.3.3's partition and
release 1.3.4's top to the digests above and those of release 1.3. The
command ends with status 1 because the tops fail in release mode on their
routing row. Every other target passed, and every project check gave the
working tree's figures.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/cpnc_bank.toml --release``
     - ``SIGNOFF PASS``, 28 passed
   * - ``signoff run signoff/cpnc.toml --release``
     - ``SIGNOFF FAIL`` on the routing row alone (the 836 SRAM pin-edge
       markers), 29 passed
   * - ``make checks``
     - every check passes, with release 1.3's figures
   * - ``make reset-word``, ``make gate-release``, ``make bank-pulse``,
       ``make realign``
     - OPEN on the frozen releases through ``signoff/pending``
   * - ``signoff run signoff/cpnc_bank_eco4.toml --release``
     - ``SIGNOFF PASS``, 30 passed, ``record`` among them
   * - ``signoff run signoff/cpnc_eco4.toml --release``
     - ``SIGNOFF FAIL`` on the routing row alone, 31 passed, ``record``,
       ``levels``, ``frozen`` and ``faults`` among them
   * - ``make eco4-checks``, ``make eco4-netlists``
     - every target passes, the demos fail as they must
   * - ``make checks-eco4``
     - every check passes, with the working tree's figures
   * - ``make handoff-eco4``
     - every model and constraint check passes, with the working tree's
       figures (at most 2.04 ps at the top, 0.59 ps at the partition)

``make eco4-sweep`` is not part of ``make signoff`` and was run in the working
tree only.

Release 1.3.3
-------------

Release 1.3.3 makes a bank reset of any width flush the partition's elastic
buffer on both sides (design review rows 43 to 48). It is a metal-only ECO
of release 1.3's final partition database, built from the patches and the
hand-written edits in ``eco/``, and the top is release 1.3.2's layout byte
for byte with the changed partition's layout and views. The partition's core
copy of the bank reset is released by the bank copy through two flops and a
third edge, and the read pointer stays at zero while it holds. The change
takes one spare flop and eight spare gates of cluster 1, reconnects the core
copy's first flop to the bank copy and reroutes 16 nets. It needs new masks
for M1 to M5 and V1 to V4 of the partition; no cell was added, removed, moved
or resized (``runs/eco_bank_reset.rst``). The interface states that a bank
reset of any width flushes the buffer and restarts it at a fill of three,
and that the first word accepted after the reset is read. Releases 1.3 to
1.3.2 keep the defect, listed under ``bank_pulse`` in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - layout
     - SHA-256 of the GDS, built in the working tree from the inputs of ``3522a2e``
   * - ``cpnc_bank``, release 1.3.3
     - ``f94265748ef3fb3947912a78f61049c3c5f53928d08a463a600efba7ee5a108a``
   * - ``cpnc``, release 1.3.3
     - ``2ea0616207f30b8a06ba02d37d57a4375f41477d4eddf77d225a83b0ae5f6cbc``

Release runs of 1.3.3
---------------------

A fresh clone of ``0234507`` with an empty build folder rebuilt, with ``make
eco-bank-reset`` in 11 min 38 s, releases 1.3, 1.3.1 and 1.3.2 to their
recorded digests and both levels of release 1.3.3 to the digests above. The
runs below were made in that clone. The whole ``make signoff`` of every
release was not run there.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/cpnc_bank_eco3.toml --release``
     - ``SIGNOFF PASS``, 30 passed, ``record`` among them (17 of 17 figures
       as recorded)
   * - ``signoff run signoff/cpnc_eco3.toml --release``
     - ``SIGNOFF FAIL`` on the routing row alone (the base's 836 SRAM
       pin-edge markers), 29 passed, ``record`` and ``levels`` among them
   * - ``make eco3-checks``, ``make bank-pulse-eco3-netlist``
     - every target passes, the demos fail as they must
   * - ``make bank-pulse``
     - OPEN on the frozen RTL through ``signoff/pending`` (10,609 of 22,848
       trials fail)
   * - ``make checks-eco3``
     - every check passes (126 figures), with the working tree's figures
   * - ``make handoff-eco3``
     - every model and constraint check passes, with the working tree's
       figures

Release 1.3.2
-------------

Release 1.3.2 fixes two defects of a core reset (design review rows 33 to
42) as a second metal-only ECO, on release 1.3.1's final top database.
``cfg_in_ready`` now falls in the first cycle of the configuration unit's
reset, so no word is accepted and then dropped, and the root gates stay open
through the release on a running channel, also where a bank's traffic pauses
around it. ``active`` follows the reports from the fourth edge after the
release, and ``lit`` reads 1 for the 128-cycle hold after every core reset,
also on a dark channel (``doc/interface.rst`` of the patched copy). The ECO
stage on commit ``b2d013c`` took 9 spares in the strip clusters (3 gates, 3
tap buffers, 3 repeaters), none in the configuration cluster and no flop,
reconnected 4 gate inputs at the clock root and rerouted 22 nets. It needs
new masks for M1 to M5 and V1 to V4, the same layers as release 1.3.1
against release 1.3; M6 to M9 and V5 to V8 are unchanged, and no cell was
added, removed, moved or resized. Its whole sign-off run
(``signoff/cpnc_eco2.toml``) gives ``SIGNOFF OPEN`` on the routing row alone,
which holds the base's 836 SRAM pin-edge markers, with setup +15.1 ps at SS,
hold +9.3 ps at FF and power 85.015 mW (an estimate). ``make checks-eco2``
holds every release 1.3 figure (``runs/eco_reset.rst``). Releases 1.3 and
1.3.1 keep both defects, listed under ``reset_word`` and ``gate_release`` in
``signoff/pending``.

Release runs of 1.3.2
---------------------

The runs were made in a fresh clone of ``b2d013c`` with an empty build
folder, fast-forwarded to ``579d16a`` (records, the README and the
``cpnc_eco2:routing`` row of ``signoff/pending`` only) before the sign-off of
release 1.3.2 began. ``make signoff`` with ``SIGNOFF_FLAGS=--release``
rebuilt both levels to release 1.3's digests, built release 1.3.1 to its
recorded digest and then release 1.3.2. It exits 2, because the release runs
of the three tops fail on their routing rows.

.. list-table::
   :header-rows: 1

   * - layout
     - SHA-256 of the GDS
   * - ``cpnc_bank`` (releases 1.3 to 1.3.2)
     - ``747727fd048445e0f48025dbabe3382c67aec173ca07dfaa54d481769a83a1cd``
   * - ``cpnc``, release 1.3
     - ``9b6c4a39831ab843544eee4739e00c07d6dd224eb88f9e78ca04c6f85ce78889``
   * - ``cpnc``, release 1.3.1
     - ``30cbab6ba7fd2c3b4a844f403ba7f3b0ab3a789a0b920f2731c3c2fdac9d209c``
   * - ``cpnc``, release 1.3.2
     - ``fed02e421d44259c700847714d54ac82ab34003d301896c0c6d638dbad0d0f4f``,
       the same as the working tree's build

Release 1.3.2 needs new masks for M1 to M5 and V1 to V4 against release
1.3.1, and the same layers against release 1.3. The partition is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/cpnc_bank.toml --release``
     - ``SIGNOFF PASS``, 28 passed
   * - ``signoff run signoff/cpnc.toml --release``
     - ``SIGNOFF FAIL`` on the routing row alone (836 SRAM pin-edge
       markers), 29 passed, as in 1.3
   * - ``make checks``
     - every check passes
   * - ``signoff run signoff/cpnc_eco.toml --release``
     - ``SIGNOFF FAIL`` on the routing row alone, 31 passed, as in 1.3.1
   * - ``make eco-checks``, ``make checks-eco``
     - pass, as in 1.3.1
   * - ``make reset-word``, ``make gate-release``
     - OPEN on their rows ``reset_word`` and ``gate_release``: releases 1.3
       and 1.3.1 keep both defects
   * - ``signoff run signoff/cpnc_eco2.toml --release``
     - ``SIGNOFF FAIL`` on the routing row alone (the base's 836 markers),
       31 passed with ``frozen``, ``equiv``, ``rtl``, ``bench``, ``gatesim``
       and ``record``
   * - ``make eco2-checks``
     - model tests 176 passed, unit and four-state checks pass,
       ``eco2-bench`` 16 of 16 runs pass, its demo fails all 4 doctored runs
       as it must
   * - ``make reset-word-eco2``, ``make gate-release-eco2`` and their
       ``-netlist`` runs on the changed top
     - PASS, every rule, no pending row; the three demos fail as they must
   * - ``make checks-eco2``
     - every check passes: flat setup +11.8 ps at SS, flat hold +9.3 ps at
       FF, idle 9.4% at SS and 5.9% at TT, scan shift through all 20 chains
   * - ``make phase-sweep``
     - PASS: 23 cycles at all 1,008 points, 258 deskew runs pass
   * - ``make latency-drift``
     - PASS
   * - ``make handoff``
     - exit 0; the hand-off views are those of release 1.3's top and the
       partition, and none are written for the changed tops

Release 1.3.1
-------------

Release 1.3.1 adds ``STATUS`` bit 13 ``lit`` and bits 17:14 ``active``
(design review rows 18 to 25) as a metal-only ECO on release 1.3. The ECO
stage with the script of commit ``33d7966``, run in the working tree on the
base layouts of ``76f1ab1`` (their GDS digests equal
``eco/base_digests.txt``), took 57 spares (5 flops, 30 gates, 22 repeaters;
33 in the configuration cluster) and rerouted 93 nets. The change needs new
masks for M1 to M5 and V1 to V4; M6 to M9 and V5 to V8 are unchanged, and no
cell was added, removed, moved or resized. Its whole sign-off run
(``signoff/cpnc_eco.toml``) gives ``SIGNOFF OPEN`` on the routing row alone,
which holds the base's 836 SRAM pin-edge markers: ``frozen``, ``equiv``,
``rtl``, ``bench``, ``gatesim``, ``power`` and ``ir`` pass, setup +15.4 ps
at SS and hold +9.3 ps at FF, power 84.836 mW (an estimate, since the SRAM
has a typical view only). Left in the configuration cluster: 8 NAND2,
5 AOI22, 2 AOI21, 3 INV, 2 NOR2, 3 XOR2, 3 XNOR2, 6 BUFx2 and 6 BUFx4, and no
flop (``runs/eco_status_activity.rst``). A further change that needs a flop
near the configuration unit therefore takes one from the strip clusters
farther east, or needs base layers.

``make checks-eco`` on the same output passes all its checks
(``runs/checks_eco.rst``) and holds every figure of release 1.3 on the
changed top: flat setup +11.8 ps at SS and flat hold +9.2 ps at FF, idle
9.4% at SS, SLVT 3.6% of the top's cells, utilization 53.2%, and the
``core_gclk`` window (SS late edge +10.9 ps against +11.2 ps).

Release runs of 1.3.1
---------------------

The runs were made on ``33d7966`` in a fresh clone with an empty build
folder. ``make signoff`` with ``SIGNOFF_FLAGS=--release`` rebuilt both
levels, whose GDS matched ``eco/base_digests.txt``, and then built the ECO
on that top. The ECO's GDS has the SHA-256 digest ``30cbab6ba7fd2c3b``
(``30cbab6ba7fd2c3b4a844f403ba7f3b0ab3a789a0b920f2731c3c2fdac9d209c``), the
same as the working tree's build. ``make signoff`` exits 2, because the
release runs of the top and of the changed top fail on their routing rows.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - base check inside ``make signoff``
     - both levels rebuilt to release 1.3's digests
   * - ``signoff run signoff/cpnc_bank.toml --release``
     - ``SIGNOFF PASS``, 28 passed
   * - ``signoff run signoff/cpnc.toml --release``
     - ``SIGNOFF FAIL`` on the routing row alone (836 SRAM pin-edge
       markers), 29 passed, as in 1.3
   * - ``make checks``
     - every check passes
   * - ``signoff run signoff/cpnc_eco.toml --release``
     - ``SIGNOFF FAIL`` on the routing row alone (the base's 836 markers),
       31 passed with ``frozen``, ``equiv``, ``rtl``, ``bench`` and
       ``record``; setup +15.4 ps, hold +9.3 ps
   * - ``make eco-checks``
     - model tests 174 passed, unit and four-state checks pass,
       ``eco-bench`` 16 of 16 runs pass, its demo fails all 4 doctored runs
       as it must
   * - ``make checks-eco``
     - every check passes: flat setup +11.8 ps at SS, flat hold +9.2 ps at
       FF, idle 9.4% at SS
   * - ``make phase-sweep``
     - PASS: 23 cycles at all 1,008 points, 258 deskew runs pass
   * - ``make latency-drift``
     - PASS
   * - ``make handoff``
     - exit 0

Release 1.3
-----------

Release 1.3 is a base-layer revision with spare cells in both levels and the
falling-edge flops scanned. Its layouts are those of commit ``76f1ab1``; a
fresh clone of ``116ac14`` rebuilt both levels to the same GDS.

- Spare clusters (design review row 17, ``runs/spare_cells.rst``,
  ``doc/spares_cpnc_bank.rst``, ``doc/spares_cpnc.rst``): 292 in the
  partition (1.06% of its cells, every point within 23.1 um of a cluster) and
  402 in the top (1.77%, within 24.7 um), with a triple cluster and five
  core_clk flops in the configuration fence and small clusters in the port
  rows under the partitions. The top's spares are x1 drives.
- The six falling-edge flops of each partition are scanned behind a lock-up
  latch in chain 2 (row 19, ``runs/scan_falling_edge.rst``). Only the 18 flops
  of the reset synchronizers stay out of the chains.
- The partition's routed ECO stage repairs to 5 ps and swaps to LVT the
  buffers on input-port paths left under that margin (nine, on the scan
  inputs), which the scan input of chain 2 needed (``runs/release_1_3.rst``).
- The interface states what a core reset does to a configuration word offered
  around it; one rule fails on the frozen RTL and is listed
  (``runs/reset_word.rst``).
- Known weakness found by reasoning on the clock root's RTL and its cycle
  model, not tested at gate level: in the fourth cycle after a core reset
  is released, ``act_seen`` is still clear and the reset term has ended, so
  the root gates close for one cycle even with traffic running.

.. list-table:: Release 1.3 against 1.2
   :header-rows: 1

   * - figure
     - 1.2 (``d1600df``)
     - 1.3 (``76f1ab1``)
   * - partition sign-off, setup at SS and hold at FF
     - PASS, +2.3 and +9.4 ps
     - PASS, +5.8 and +11.4 ps
   * - top sign-off
     - OPEN on 836 SRAM pin-edge markers, +20.7 and +8.5 ps
     - OPEN on 836 SRAM pin-edge markers, +19.5 and +9.3 ps
   * - flat setup at SS, flat hold at FF
     - +14.9 and +8.5 ps
     - +11.8 and +9.2 ps
   * - idle against full load, SS and TT
     - 9.4% and 5.8%
     - 9.4% and 5.9%
   * - SLVT share: partition, top, whole design
     - 13.5%, 3.3%, 11.7%
     - 13.1%, 3.6%, 11.5%
   * - utilization, partition and top strip
     - 57.7% and 53.2%
     - 58.3% and 53.2%
   * - drop, partition and top (estimate, typical-only SRAM model)
     - 0.27% and 2.28%
     - 0.28% and 2.28%
   * - power at SS (estimate)
     - 84.424 mW
     - 84.831 mW
   * - core_gclk edges against the window, SS
     - early -24.0, late +4.8 ps within -39.0 to +11.2
     - early -30.3, late +10.8 ps within -39.0 to +11.2
   * - flops in scan chains
     - 14,640 of 14,682
     - 14,664 of 14,682

Release runs of 1.3
-------------------

The runs were made on ``116ac14`` in a fresh clone. ``make signoff`` rebuilt
both levels, and their GDS matched the digests in ``eco/base_digests.txt``
(partition ``747727fd048445e0``, top ``9b6c4a39831ab843``). Its sign-off runs
were given ``--release --record`` together, which sign-off refuses
(``SIGNOFF ERROR``), so the release bars were then run on their own.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff`` (builds, digests)
     - both levels rebuilt to the working build's GDS; the sign-off runs in
       it stopped on the option error above
   * - ``signoff run signoff/cpnc_bank.toml --release``
     - ``SIGNOFF PASS``, 28 passed
   * - ``signoff run signoff/cpnc.toml --release``
     - ``SIGNOFF FAIL`` on the routing row alone (its 836 SRAM pin-edge
       markers), 29 passed, as in 1.2
   * - ``make handoff``
     - exit 0
   * - ``make phase-sweep``
     - PASS: 23 cycles at all 1,008 points, 258 deskew runs pass
   * - ``make latency-drift``
     - PASS
   * - ``make eco-bench`` (patched RTL)
     - 16 of 16 runs pass

The whole sign-off runs of both levels and ``make checks`` on the same
layouts were made in the working tree on ``76f1ab1`` (partition
``SIGNOFF PASS``, top ``SIGNOFF OPEN`` on routing alone, every check passing).

Release 1.2
-----------

Release 1.2 holds the latency limit over a drift of the bank clocks, with
both levels built again from RTL. Its layouts are those of commit
``d1600df``, on which its release runs were made (release runs below).
Later commits add proofs and documents only.

- The specification bounds the drift (Clocks, Bank clock drift): each bank
  clock may move up to one core period (888.9 ps) either way from its phase
  at its buffer's start, at any start phase. Within it every word's latency
  less the alignment delay is at most 24 cycles, no slip bit sets and the
  output is bit exact, and the buffer stays free of slips up to 1,111 ps
  either way. The bank clocks' insertion changes by 55 ps from SS to FF and
  ``core_clk``'s by 125 ps, so the phase at a buffer moves by about 70 ps.
- The elastic buffer starts at a fill of three, its entries are written
  straight from the ADC port, ``act`` leaves from its synchronizer, and the
  partitions' lane registers drive ``eq_data`` without a second register in
  the top (design review row 16). A second pointer synchronizer on the
  falling edge of ``core_clk``, handed to the rising edge, makes the slip bit
  set at a late drift of one and a half to two periods, before the buffer
  runs dry (data path chapter, Capture).
- The latency budget (specification, Latency) is 23 cycles nominal, 24 with
  a clock one period earlier and 22 with it one period later.
- The partition's constraints carry the top's ``core_gclk`` offset against
  ``core_clk`` (``runs/gclk_arrival.rst``), the global route repair keeps to
  failing paths (``runs/route_repair.rst``), the recovery stage's floor is
  22 ps, the top strip lost nine of its twelve growth rows, and the top's ECO
  stage draws the SRAM clock pins' bridge again (``runs/release_1_2.rst``).
- ``make check-clocks`` holds the partition's ``core_gclk`` pair to the top
  that is built. On the layouts of ``ec73cf1`` the late edge lay up to
  17.3 ps outside the pair, so the pair became a window that holds both top
  trees measured so far, and both levels were laid out again on it
  (``d1600df``, ``runs/gclk_arrival.rst``).
- Every survivor of the mutant runs is caught by a unit testbench or proved
  unable to change an output (``runs/mutants.rst``, Release 1.2).

.. list-table:: Release 1.2 against 1.1 (release runs on ``d1600df``)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - latency less the delay, fixed phases (phase sweep)
     - 24 cycles
     - 23 cycles
   * - latency less the delay within the drift bound (``make latency-drift``)
     - 25 with the testbench's drift, 26 with 667 ps
     - 24 at most, 23.997 before rounding
   * - slips within 1,111 ps of drift
     - from one period plus the start offset
     - none
   * - ``act`` lead in the capture testbench, fixed and wandering phase
     - 2.00 and 1.00 cycles
     - 3.00 and 2.00 cycles
   * - partition sign-off, setup at SS and hold at FF
     - PASS, +33.2 and +17.1 ps
     - PASS, +2.3 and +9.4 ps
   * - top sign-off, setup at SS and hold at FF
     - OPEN, +18.5 and +9.1 ps
     - OPEN, +20.7 and +8.5 ps
   * - top router violations, all at the SRAMs' pin edge
     - 836
     - 836
   * - flat setup at SS and hold at FF (``make checks``)
     - +12.0 and +6.6 ps
     - +14.9 and +8.5 ps
   * - idle against full load, SS (TT)
     - 9.1% (5.3%)
     - 9.4% (5.8%)
   * - standard-cell power at SS, idle and full load (mW)
     - 4.61, 50.74
     - 4.65, 49.59
   * - SLVT share, partition, top, whole design
     - 13.7%, 4.3%, 12.0%
     - 13.5%, 3.3%, 11.7%
   * - utilization, partition and top strip
     - 58.4%, 49.1%
     - 57.7%, 53.2%
   * - static drop, partition and top
     - 0.31% and 2.24% (estimate)
     - 0.27% and 2.28% (estimate)

Release runs of 1.2
~~~~~~~~~~~~~~~~~~~

A fresh clone of ``d1600df`` beside the working checkout, with an empty build
folder, ran ``SIGNOFF_JOBS=8 make signoff``, ``make handoff``, ``signoff run
signoff/<level>.toml --release -j 8`` on both levels, ``make phase-sweep``
and ``make latency-drift``. The clone stood where sign-off compares the
locked files, and ``lock`` passed in every run. The layouts were built at the
default thread counts (synthesis 4, layout 8).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make signoff``
     - exit 0 in 57 minutes: ``SIGNOFF PASS cpnc_bank`` (28 passed),
       ``SIGNOFF OPEN cpnc`` (29 passed, routing open with its 836
       violations); partition setup +2.3 ps and hold +9.4 ps, top setup
       +20.7 ps and hold +8.5 ps; every project check passed with the
       figures of ``runs/checks.rst``, flat setup +14.9 ps at SS and hold
       +8.5 ps at FF, idle 9.4% at SS and 5.8% at TT, the ``core_gclk``
       edges inside the partition's window
   * - ``make handoff``
     - exit 0; every model check and constraint read-back passed
       (``handoff.rst``)
   * - ``--release``, ``cpnc_bank``
     - ``SIGNOFF PASS cpnc_bank: 28 passed``
   * - ``--release``, ``cpnc``
     - ``SIGNOFF FAIL cpnc``: 29 passed, routing failed (620 Metal_Spacing,
       108 Corner_Spacing and 108 end-of-line markers on M4 at the SRAMs'
       pin edge), as in 1.1
   * - ``make phase-sweep``
     - exit 0: 1,008 latency points at 23 cycles, 258 deskew runs pass
   * - ``make latency-drift``
     - exit 0: 207 runs; 24 cycles at most within the drift bound (23.997
       before rounding), no slip in the bound and margin runs, 14 slips among
       the larger drifts, which are recorded and not judged

Both levels rebuilt to the same GDS as the working build of ``d1600df``
(sha256 ``3bbe52be0f14f2e8...`` for the top and ``62d42ed063b9a372...`` for
the partition).

The same runs were made first on ``63c055e``, with the layouts of
``ec73cf1``. Each gave the result above with that commit's figures (partition
+5.0 ps and +13.6 ps, top +16.5 ps and +10.7 ps), and both levels rebuilt to
the same GDS as a second build. The check of the ``core_gclk`` pair was added
after them and failed on those layouts, which led to ``d1600df``.

Known misses and weaknesses of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's routing stays open on its SRAM pin-edge markers, the one row of
  ``signoff/pending``.
- The latency at the drift bound has no margin: the worst word reads 23.997
  cycles before rounding, and a clock moved further than one period earlier
  reads 25. The ``act`` lead equals the capture testbench's least.
- The partition's sign-off setup slack is +2.3 ps, on scan inputs into
  ``core_gclk`` flops in the functional mode, and its hold slack +9.4 ps. The
  top's hold is +8.5 ps at sign-off and in flat timing.
- The ``core_gclk`` window is drawn from two top trees. A later top may move
  the edges outside it again, which ``make check-clocks`` then shows.
- Sign-off counts ten survivors of its mutant runs, since its testbench is
  frozen. Seven fail a unit testbench, the partition's 12 and 18 are proved
  out of reach, and the top's 93 and 110 are proved equivalent, each on the
  RTL of its unit alone (``runs/mutants.rst``).
- The equivalence proof of the configuration unit showed that with a reset of
  a single cycle the parser takes a word offered in the reset cycle. The top's
  reset synchronizer holds the reset for longer, which drops that word, but no
  top-level run was made of this case.
- The falling-edge synchronizer's six flops of each partition are not scanned
  (scanned from release 1.3 on).

Release 1.1
-----------

Release 1.1 brings the idle power down, with both levels built again from RTL.
Its layouts are those of commit ``0b5ecf5``, and its release runs were made on
commit ``278a90f``, which differs from it in documents only (release runs
below).

- The capture unit gates its bank-side data flops: the input register's on
  ``adc_valid`` and each elastic buffer entry's on its write, held open by
  ``scan_en`` in the shift mode (design review row 15,
  ``runs/bank_clock_gates.rst``). A dark bank now clocks 16 of its 592 flops
  on ``bank_clk``. The data path chapter already described this; the RTL of
  1.0 did not do it.
- A threshold-voltage recovery stage follows each level's ECO stage and swaps
  SLVT cells to LVT and LVT to RVT where both modes' slack at SS and FF allows
  (``runs/leakage_stage.rst``).
- The layout changes that the new layouts called for
  (``runs/release_1_1.rst``): a scan chain ends on a free-running flop, the
  partition budgets its scan outputs 720 ps, the top's flow times the bank
  chains' scan inputs from the partitions' registers, the ECO stage runs the
  router's mender between its calls and routes again a net whose markers
  name it alone, and the SRAM clock pins get an M4 bridge after routing.

.. list-table:: Release 1.1 against 1.0 (whole sign-off runs and make checks on 0b5ecf5)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - idle against full load, SS (TT)
     - 14.5% (10.5%)
     - 9.1% (5.3%)
   * - standard-cell power at SS, idle and full load (mW)
     - 7.90, 54.47
     - 4.61, 50.74
   * - partition sign-off, setup at SS and hold at FF
     - PASS, +19.1 and +20.1 ps
     - PASS, +33.2 and +17.1 ps
   * - top sign-off, setup at SS and hold at FF
     - OPEN, +19.7 and +8.9 ps
     - OPEN, +18.5 and +9.1 ps
   * - top router violations, all at the SRAMs' pin edge
     - 836
     - 836
   * - flat setup at SS and hold at FF
     - +11.8 and +5.8 ps
     - +12.0 and +6.6 ps
   * - SLVT share, partition, top, whole design
     - 20.3%, 11.5%, 18.8%
     - 13.7%, 4.3%, 12.0%
   * - latency over the phase sweep
     - 24 cycles
     - 24 cycles (sweep on ``766739e``)
   * - static drop, partition and top
     - 0.37% and 2.24%
     - 0.31% and 2.24% (estimate)

Release runs
~~~~~~~~~~~~

A fresh clone of ``278a90f`` beside the working checkout, with an empty build
folder, ran ``SIGNOFF_JOBS=8 make signoff``, ``make handoff``, ``signoff run
signoff/<level>.toml --release -j 8`` on both levels and ``make
phase-sweep``. The clone stood where sign-off compares the locked files, and
``lock`` passed in every run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make signoff``
     - exit 0: ``SIGNOFF PASS cpnc_bank`` (28 passed), ``SIGNOFF OPEN cpnc``
       (29 passed, routing open with its 836 violations); top setup +18.5 ps
       and hold +9.1 ps; every project check passed, flat setup +12.0 ps at
       SS and hold +6.6 ps at FF, idle 9.1% at SS and 5.3% at TT
   * - ``make handoff``
     - exit 0
   * - ``--release``, ``cpnc_bank``
     - ``SIGNOFF PASS cpnc_bank: 28 passed``
   * - ``--release``, ``cpnc``
     - ``SIGNOFF FAIL cpnc``: 29 passed, routing failed (620 Metal_Spacing,
       108 Corner_Spacing and 108 end-of-line markers on M4 at the SRAMs'
       pin edge), as in 1.0
   * - ``make phase-sweep``
     - exit 0: 1,008 latency points at 24 cycles, 258 deskew runs pass

Both levels rebuilt to the same GDS as the working build of ``0b5ecf5``
(sha256 ``96318eda79893fd2...`` for the top and ``d577540ba0d1f0ad...`` for
the partition).

Known misses of 1.1
~~~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - miss
   * - top routing
     - 836 M4 spacing violations at the SRAMs' pin edge, as in 1.0
   * - ``latency_drift``
     - measured after the release runs (``make latency-drift`` on
       ``e33f207``, ``runs/latency_drift.rst``): once a bank clock moves after
       its elastic buffer has started, the latency less the alignment delay
       reads 25 cycles with the testbench's own drift of 222 ps and 26 with
       667 ps and more, against 24; the RTL of 1.0.1 gives the same
   * - ``drift_slip``
     - with the testbench's drift of 667 ps and more, a bank clock that moves
       later than its start by more than one period and its start offset sets
       its ``slip`` bit, beyond the 800 ps that the integration notes give
   * - ``capture_bench``
     - the capture unit's testbench fails its rule for the lead of ``act``,
       as in 1.0.1

Other weaknesses: the recovery stage's partition floor of 32 ps is a blanket
margin for the flat timing's model of inputs that switch together, and the top
is laid out anew whenever the partition's views change. Four mutants that
survive the frozen testbench (partition 109, top 5, 13 and 99) are caught by
the unit testbenches since ``59a4620`` (``runs/mutants.rst``); sign-off still
counts them as survivors.

Release 1.0.1
-------------

Release 1.0.1 is release 1.0 with the latency and deskew shown at every bank
clock phase, at commit ``1719950``. Its RTL, testbench and layouts are those
of 1.0, and the phase sweep found no miss, so no fix was made.

``make phase-sweep`` (:doc:`results`, ``runs/phase_sweep.rst``) runs the
testbench on the RTL. Each bank clock's phase was stepped over the core period
in steps of at most 28 ps, with the other banks at the default and at three
seeded random phases, and searched in 2 ps steps round the core clock edge:
the latency is 24 cycles at every one of the 1,008 points, and no flip point
exists. The deskew case in eight other bank orders at the 32 points nearest
the core clock edge (256 runs of 40,032 lines) and two runs with every bank
clock sliding 800 ps across a core clock edge all match the model bit for bit
with no slip. The sweep fails as it must on a case with one expected word
changed (``make phase-sweep-demo``).

Release runs
~~~~~~~~~~~~

A fresh clone of ``1719950`` beside the working checkout, with an empty build
folder, ran ``SIGNOFF_JOBS=8 make signoff``, ``make handoff``, ``signoff run
signoff/<level>.toml --release -j 8`` on both levels and ``make
phase-sweep``. The clone stood where sign-off compares the locked files, and
``lock`` passed in every run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make signoff``
     - exit 0: ``SIGNOFF PASS cpnc_bank`` (28 passed), ``SIGNOFF OPEN cpnc``
       (29 passed, routing open); every project check passed, flat setup
       +11.8 ps at SS and hold +5.8 ps at FF, idle 14.5% at SS
   * - ``make handoff``
     - exit 0
   * - ``--release``, ``cpnc_bank``
     - ``SIGNOFF PASS cpnc_bank: 28 passed``
   * - ``--release``, ``cpnc``
     - ``SIGNOFF FAIL cpnc``: 29 passed, routing failed (the 836
       violations at the SRAMs' pin edge), as in 1.0
   * - ``make phase-sweep``
     - exit 0: 1,008 latency points at 24 cycles, 258 deskew runs pass

Both levels rebuilt to the same GDS as release 1.0 (sha256 ``b78600eea0706dd9...``
for the top and ``de4ac181a397a98d...`` for the partition).

Known misses of 1.0.1
~~~~~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - miss
   * - top routing
     - 836 M4 spacing violations at the SRAMs' pin edge, as in 1.0
   * - ``latency_drift``
     - not measured: the testbench takes the latency at the first training
       word only, so a bank clock that drifts earlier after its elastic
       buffer started is not covered; by reasoning the figure then reads 25
       cycles against 24
   * - ``capture_bench``
     - the capture unit's testbench fails its rule that ``act`` leads the
       first word after a dark period by 3 cycles (2 where the clock
       wanders): 2.00 and 1.00 cycles, on the RTL of 1.0; the top needs 1
       cycle by reasoning

The known weaknesses of 1.0 below stand, except that the latency is now
measured at every fixed phase.

Release 1.0
-----------

Release 1.0 is Cantilever-PNC as it stands at the end of closure, at commit
``24741bf`` (the release runs below); the repository holds no tag for it. Both levels are built from the committed files by ``make``, from
RTL to GDS, and ``make handoff`` writes the hand-off folder of each level
(:doc:`handoff`). The figures below come from the whole sign-off runs and
``make checks`` on the layouts of commit ``45d9f60``; the README gives the
full table and :doc:`results` the specification's results.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - sign-off
     - state
   * - ``cpnc_bank``
     - ``SIGNOFF PASS``
     - setup +19.1 ps at SS, hold +20.1 ps at FF, drop 0.37%
   * - ``cpnc``
     - ``SIGNOFF OPEN``
     - 29 checks pass, DRC and LVS among them, setup +19.7 ps at SS, hold
       +8.9 ps at FF, drop 2.24% (estimate); routing open at the SRAMs' pin
       edge

Release runs
------------

A fresh clone of commit ``24741bf``, with an empty build folder, ran
``SIGNOFF_JOBS=8 make signoff`` and ``make handoff``. Both exited 0: the
layouts were rebuilt, the partition gave ``SIGNOFF PASS``, the top
``SIGNOFF OPEN`` with routing alone open and its recorded figures matched
(``record`` passed), every project check passed, and both levels' hand-off
GDS had the same sha256 as those of the working build of ``45d9f60``. The
release runs in that clone, with their own out folders:

.. code-block:: none

   signoff run signoff/cpnc_bank.toml --release
   SIGNOFF PASS cpnc_bank: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/cpnc.toml --release
   SIGNOFF FAIL cpnc (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, faults

The clone stood where the locked limits could not be compared (``lock`` not
applicable); the working checkout's whole runs compared them and passed.

Changes since the first full pass
---------------------------------

- The configuration stream is registered at the ports in both directions. A
  response starts four cycles after the request's last word instead of two
  (:doc:`interface`, flow control). The flat timing across both levels now
  passes (setup +11.6 ps at SS, was -21.1 ps).
- The configuration unit's fence ends at SRAM 0's west edge and holds the
  unit's gates as well as its registers. The strip between the partitions and
  the SRAMs routes clean, where it had 833 router violations.
- The SRAMs' pin rows: the M5 straps are held back from the pin edge, M4 is
  blocked in front of it, cells keep 4 um away, the router's mender runs
  between its two calls, and one M5 track is blocked at each close pin pair
  before detailed routing. Their violations fell from 2,117 to 836, and the
  top's DRC markers (103) and LVS shorts (130) to none.
- An ECO stage on the routed database of each level, between routing and the
  final stage.
- The final stage and the partition's timing views are timed on the
  extracted wires.
- ``make handoff``: GDS, netlist, abstract, SPEF and timing models at SS, TT
  and FF of both levels, plain constraints of both modes, the model and
  constraint checks, and a manifest.

Known misses
------------

Each stands in ``signoff/pending`` with its figure, cause and run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - miss
   * - top routing
     - 836 M4 spacing violations, all at the SRAMs' pin edge (209 a SRAM),
       where the kit's SRAM abstract puts its M4 signal pins 24 nm from the
       ends of its M4 supply pins and the spacing table asks 72 nm
       (``runs/sram_probe.rst``)
   * - top release run
     - ``signoff run signoff/cpnc.toml --release`` fails on the item above

Known weaknesses
----------------

- The latency is 24 cycles against a limit of 24, with no margin, measured at
  one set of bank clock phases.
- The bank clocks are not gated per bank: the 592 bank-side flops of a dark
  channel stay clocked, while the specification says an idle bank clocks
  only its valid and pointer flops. Idle power still passes (14.5% at SS).
- The testbench does not print the alignment delays that training wrote in
  the deskew runs.
- The SRAM's drop analysis counts 9.39 mW per SRAM from its typical view,
  above the specification's figure, so the top's drop is pessimistic and an
  estimate.
- The top's mutants check keeps four survivors, listed in
  ``runs/mutants.rst``.
- The router's mender and the pin-pair blockages act only in the routing
  stage; an ECO that changes cells on the top has not run on such a route.
