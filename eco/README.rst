ECO patches
===========

Release 1.3.1 adds two read-only fields to ``STATUS`` for the line card's
power manager: bit 13 ``lit``, the enable of the root clock gates, and bits
17:14 ``active``, each partition's activity report as the top's clock root
registers it. The RTL, the testbench, the reference model and the interface
document of the frozen design stay as they are. The change is kept as
unified diffs in this folder, which ``make eco-patch`` applies to a copy under
``build/eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``status_rtl.patch``
     - ``cpnc_clock_root`` puts out its gate enable as ``lit`` and its
       ``act_seen`` register as ``active``, which pass through ``cpnc`` and
       ``cpnc_config`` to ``cpnc_register_file``. There they enter the
       ``STATUS`` snapshot, five flops wider, and the read mux as bits 17:13.
       No other logic changes.
   * - ``status_model.patch``
     - the model's ``STATUS`` packing with both fields, the interface's
       ranges as a rule that gives 0, 1 or either value for a cycle, and a
       cycle model of the path from the capture units, against which the
       tests in ``tests/test_model.py`` hold the rule at random phases and
       traffic
   * - ``status_tb.patch``
     - the top testbench checks ``lit`` and ``active`` in every read that
       covers ``STATUS``, expects them live after the core reset of the
       ``resets`` run, and gains the ``status`` run, which the ``dark`` run
       also takes on; the configuration unit testbench holds the new inputs
       low
   * - ``status_doc.patch``
     - the register table and the definition of both fields, with their
       ranges and their behaviour in the resets, in ``doc/interface.rst``
   * - ``cpnc_status_monitor.sv``
     - not a patch: a monitor bound into the patched top that measures each
       change of ``lit`` and ``active`` from the bank edge of the word that
       caused it, for the status runs of ``make eco-bench``
   * - ``cpnc_gate_release_tb.sv``
     - not a patch: a testbench of the top, copied beside the copy's
       testbench, that resets the core under traffic on every bank in 28
       trials and counts every ``core_clk`` edge after the release at each of
       the five root gate outputs, with every word, ``eq_valid``, the
       ``STATUS`` alignment bits and the latency against the ``resets`` case.
       Twelve trials drop words on every bank before the training, so that
       the activity reports fall in chosen cycles after the release
       (``mk/gate_release.mk``, ``runs/gate_release.rst``)

The copy holds ``rtl/``, ``tb/``, ``model/``, ``doc/interface.rst``,
``tests/test_model.py``, ``tests/unit/config/`` and ``tests/cases/`` of the
checkout. It is made again whenever a patch or one of these files changes.
Each patch must apply exactly, without fuzz; if one does not, make stops with
the patch's name and leaves no copy. ``designs/cpnc_eco.json`` describes the
patched design for its sign-off configuration. It names the copy's files, so
``make eco-patch`` must run first.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - runs
   * - ``eco-patch``
     - the copy with the patches applied
   * - ``eco-bench``
     - every run of ``designs/cpnc_eco.json`` on the patched RTL, and the
       ``status`` run at four more sets of bank clock phases with the
       monitor; writes ``build/eco/bench/runs.csv`` and ``status.txt``
   * - ``eco-bench-demo``
     - the status runs with the hold of the bench's activity check set ten
       cycles short, which must fail every run on a ``STATUS`` check
   * - ``eco-model``
     - the patched model's tests
   * - ``eco-unit``
     - the configuration unit and clock root testbenches on the patched RTL
   * - ``eco-fourstate``
     - the four-state run of the project checks on the patched RTL, with its
       figures kept in ``build/eco/fourstate``
   * - ``eco-checks``
     - all of the above
   * - ``gate-release``
     - the root gate testbench on the RTL of release 1.3.1, judged by
       ``scripts/gate_release.py``; a failing rule passes only while
       ``signoff/pending`` lists it under ``gate_release``
   * - ``gate-release-eco2``
     - the same on the RTL of release 1.3.2, with no allowance
   * - ``gate-release-eco2-netlist``
     - the same on the changed top's netlist ``GATE_RELEASE_NETLIST`` with
       the partition's ``GATE_RELEASE_BANK_NETLIST``, with no allowance
   * - ``gate-release-demo``
     - the testbench on a copy of release 1.3.2's RTL whose ``act_seen`` and
       ``hold_count`` are cleared by ``rst_n`` again; passes only if the
       judgement fails on the edge rule, and runs ``gate-release-demo-hold``
       first
   * - ``gate-release-demo-hold``
     - the same with ``hold_count`` alone cleared by ``rst_n``; passes only if
       the edge rule fails in exactly the trials whose activity reports are
       all low in the third cycle after the release

The bench holds at most twelve runs for sign-off, all taken by the frozen
design's runs, so the ``dark`` run goes on with the ``status`` run, as the
``config`` run goes on with ``cfgstream``. The status runs at other phases
can be added to the sign-off configuration as a second bench of the same top.

A change to a patch is made on a copy: ``make eco-patch``, edit the files under
``build/eco/src``, and write each diff again against the checkout's file with
``diff -u``, with the paths ``a/FILE`` and ``b/FILE``.

The metal-only change
---------------------

``make eco-status`` builds release 1.3.1 from release 1.3's final top
database, the one whose GDS is streamed, in these stages (``mk/eco_metal.mk``):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - stage
     - what it does
   * - base check
     - compares the GDS of both levels with ``base_digests.txt``, the SHA-256
       digests of release 1.3's layouts written by ``sha256sum``, and stops if
       either differs
   * - synthesis
     - synthesizes the patched RTL with the base's settings; this netlist is
       ``files.synth`` of ``signoff/cpnc_eco.toml``
   * - patch
     - ``scripts/eco/patch.py`` simulates the patched netlist and the layout's
       netlist on the same random register states (a quarter of them each
       with registers at 1 by a chance of 1/2, 1/8, 7/8 and 1/32, so that wide
       AND and OR terms take both values), puts the added registers on spare
       flops of their clock, and takes a net of the patched netlist for a
       layout net, or drops a point of difference, only where z3 proves it.
       Where a changed net is its old net joined with one added register's
       term, it joins that term on the old net or on gate inputs in its cone
       where the base timing has the most slack. A point with no such form
       tries the selects proved for the other points, and one whose old net
       lies behind another point's join takes its change through that join.
       The rest is synthesized again
       from the spare types, timed by the base's arrival at each input and
       required time at each join; a cell of a type whose spares within 30 um
       run short is rewritten in another form of the spare types. Logic whose
       inputs all come from one far place is built there. The cells take the
       nearest free spares, those of the join with the least base slack first;
       spare repeaters keep every segment within 45 um. The edited netlist is
       simulated against the patched one and every register that an edit
       reaches is proved equal before the edits are written
   * - connections
     - ``flow/eco_metal/apply.tcl`` makes the edits on the final database,
       clears ``dont_touch`` on the spares taken and, for the edit alone, on
       their tie nets, and removes the wires of every net whose pins changed
   * - route
     - ``flow/eco_metal/route.tcl`` reads the patched DEF, turns every other
       net into special wiring so that the router keeps it, and routes the
       changed nets on M2 to M5
   * - splice
     - ``scripts/eco/splice.py`` puts the new routes into the patched DEF and
       reports the nets rerouted and the layers that changed
   * - final
     - ``flow/eco_metal/final.tcl`` reads the spliced DEF, writes the final
       database, netlist and parasitics, and times the paths through the
       cells taken; the GDS follows. No repair, recovery or fill stage runs.

Release 1.3.2
-------------

Release 1.3.2 fixes two defects of a core reset. ``cfg_in_ready`` falls a
cycle earlier, with the clock root's ``bank_rst_n``, so no word is accepted
in the first cycle of the configuration unit's reset. The root gates stay
open through the release on a running channel, because ``act_seen`` leaves
reset with ``bank_rst_n`` and the activity hold is set to its full count in
reset. The patches below are applied after release 1.3.1's, by ``make
eco2-patch``, to a copy under ``build/eco2/src`` that also holds
``doc/specification.rst`` and ``doc/integration.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``reset_rtl.patch``
     - the parser's ready flop takes ``early_rst_n`` (the clock root's
       ``bank_rst_n``) in its data term, ``act_seen`` is cleared by
       ``bank_rst_n`` and ``hold_count`` is set to 128 while ``rst_n`` is low
   * - ``reset_model.patch``
     - the activity cycle model with the new reset cycles, and its tests
   * - ``reset_tb.patch``
     - the top, configuration unit, clock root and reset-word testbenches
       with the new cycles; the reset-word testbench reads the unit's reset
       from the netlist's register when ``RESET_WORD_NETLIST`` is defined
   * - ``reset_doc.patch``
     - the interface, the specification and the integration notes
   * - ``cpnc_reset_monitor.sv``
     - not a patch: a monitor bound into the twice-patched top that holds
       ``lit`` and ``active`` to the interface's cycles across every core
       reset of a run

``make eco-reset`` builds release 1.3.2 in the stages of release 1.3.1
(``mk/eco2_metal.mk``), with these differences:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - stage
     - what differs
   * - base check
     - builds release 1.3.1 first, from release 1.3 as checked against
       ``base_digests.txt``, and stops unless its GDS matches
       ``status_digests.txt``
   * - patch
     - ``scripts/eco/patch.py`` runs on release 1.3.1's final netlist and
       DEF. The registers that 1.3.1 put on spare flops take their names
       from 1.3.1's ``registers.txt``, and spare gates whose outputs have
       loads are taken already. A register whose data changes where no added
       register reaches is changed at its own data pin: one input of the gate
       that drives it takes another base net where a proof confirms it, or
       its old net is joined with one base net on spare gates. A base net
       that the patch reads is chosen among the nets of its value by the
       driver's setup slack (at least 80 ps), its drive and its distance,
       and feeds only a spare buffer beside its driver, which takes the
       patch's loads. No net of the patch may have wires on M6 to M9
   * - connections to final
     - as for release 1.3.1, on release 1.3.1's final database

Release 1.3.3
-------------

Release 1.3.3 makes a bank reset of any width flush the partition's elastic
buffer on both sides. The core copy of the bank reset in ``cpnc_bank`` is
released by the bank copy instead of the pin, through two flops and a third
edge on ``core_clk`` (``cpnc_reset_sync_chained``), so the read side holds
until the write pointer cleared by the bank copy has crossed. ``make
eco3-patch`` applies the patches below after release 1.3.2's to a copy under
``build/eco3/src``, which also holds ``doc/datapath.rst``,
``tests/unit/capture/`` and ``tests/unit/reset_sync/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``capture_rtl.patch``
     - ``cpnc_reset_sync_chained``, and the partition's core copy of the bank
       reset built from it; while that copy holds, ``cpnc_capture`` keeps its
       read pointer at zero, where the write pointer restarts
   * - ``capture_edits.json``
     - not a patch: the metal-only change of the partition on its spares,
       as connections (one spare flop and eight gates of cluster 1, the
       first flop of the core copy reconnected to the bank copy)
   * - ``capture_tb.patch``
     - the capture unit and drift testbenches build the core copy as the
       patched partition does, with the new module in their file lists
   * - ``capture_doc.patch``
     - the interface's Resets, the specification's Resets and modes, the
       integration notes' Resets and Scan, the data path's Capture and the
       reset synchronizer testbench's notes: a bank reset of any width
       flushes the buffer, and the core copy's third stage is a scanned flop
   * - ``cpnc_bank_pulse_tb.sv``
     - not a patch: a testbench of ``cpnc_bank`` alone that pulses the bank
       reset for 50 ps to two periods in mid-traffic (``mk/bank_pulse.mk``,
       ``runs/bank_pulse.rst``)

Bank pulse testbench
~~~~~~~~~~~~~~~~~~~~

The testbench observes only the partition's ports, so it can also run on the
partition's netlist. ``core_clk`` also drives ``core_gclk``, and ``bank_clk``
follows it by ``+phase_ps`` (300 ps unless given), both at 888.889 ps.
Every bank clock edge launches the next word 310 ps later, the
specification's input delay, with ``adc_valid`` high. The upper half of
``adc_data`` holds the word's index and the lower half the index XOR
``A5C35A3C``, so no word is the training word. ``core_rst_n`` changes 100 ps
after a ``core_clk`` edge, as the top's register drives it. ``scan_en`` and
the other inputs are held low, and ``WINDOW`` at 6.

After a power-up reset the traffic runs for 96 cycles, and a bank reset of six
bank cycles follows with 96 more. The latency of every word in these two
stages must take one value, the phase's reference. Then come 1,344 trials: 14
widths (50, 100, 150, 220, 300, 450, 600, 750, 889, 1,000, 1,150, 1,300, 1,550
and 1,778 ps), each at 12 offsets after a ``core_clk`` rising edge (37.5 ps
and then every 74.07 ps), each after 41 to 48 cycles of traffic since the last
restore (97 before the first trial), so that the pulse meets every value of
the write pointer. The half picosecond keeps the end of every pulse off the
bank clock edges of a phase in whole picoseconds. A trial is the pulse, 60
cycles of traffic, the checks, and a restore: a bank reset of six bank cycles
and 40 to 47 cycles of settling. ``+trials=N`` runs the first ``N``. Each
trial prints one line with its phase, width, offset, lost words, first word
after the pulse, what became of the first word that the pulse let in, latency
range and slip flag, and its result. The first five misses of each rule are
reported as errors when they occur, and the run ends with a ``RULE`` line for
each rule, giving its checks, misses and failing trials, and ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - rule
     - what it holds
   * - ``once``
     - no word index leaves ``raw_data`` twice in the run
   * - ``order``
     - indices leave ``raw_data`` in increasing order
   * - ``word``
     - every valid raw word is a launched word with its check half, and
       ``raw_train`` is low
   * - ``latency``
     - every word from the first pulse on takes the phase's reference
       latency, counted as the ``core_clk`` edges after its launching bank
       edge up to the one that puts it on ``raw_data``
   * - ``slip``
     - ``sts_slip`` is low in every cycle from the power-up reset on
   * - ``loss``
     - a word not out 16 cycles after its launch was launched in the window
       of one of the last three resets, from the reference latency before the
       reset starts up to the reset's first word
   * - ``first``
     - the first word of every bank reset (the power-up reset, the long
       reset, each pulse and each restore) leaves ``raw_data`` exactly once,
       at the reference latency
   * - ``known``
     - ``raw_valid`` and ``sts_slip`` are known in every cycle, ``raw_data``
       and ``raw_train`` with every valid word

A reset's first word is the word launched at the second bank clock edge
after the pin rises. The bank copy of the reset rises at that edge, so the
word is on the port, and accepted, at the next one. A word launched earlier
than the reference latency before the reset has left ``raw_data`` before it.
A pulse of width ``W`` can therefore lose at most ``L + ceil(W / T) + 1``
words, where ``L`` is the reference latency and ``T`` the period: 10 for the
widest pulse at a latency of 6, and 13 for a restore. A reset that ends on a
bank clock edge fails ``first``, because the simulator then chooses whether
that edge releases the bank copy.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - runs
   * - ``bank-pulse``
     - the testbench on the frozen RTL, one run a phase of
       ``BANK_PULSE_PHASES`` (sixteen phases from 22 ps, 55.6 ps apart, and
       600 ps), judged by ``scripts/bank_pulse.py``. The frozen partition
       has the defect, so the judgement fails, and the target passes as
       OPEN only while ``signoff/pending`` lists it under ``bank_pulse``.
   * - ``bank-pulse-eco3``
     - the same on release 1.3.3's copy, which must pass
   * - ``bank-pulse-demo``
     - the same on a copy of release 1.3.3 whose core copy takes ``1'b1`` as
       its release, so that it is released by the pin through three flops,
       and whose read pointer follows ``write_sync_pointer`` in hold; passes
       only if the judgement fails on a rule
   * - ``bank-pulse-delays``
     - the delay model of release 1.3.3 in three sets of delays and phases
       (below), each judged with its delays; all must pass
   * - ``bank-pulse-delays-demo``
     - the same on the delay model with the read pointer following
       ``write_sync_pointer`` in hold; passes only if ``first`` fails in the
       layout set and the late reset set, and no run of the early reset set
       is broken
   * - ``bank-pulse-delays-demo-chain``
     - the delay model's three sets on two more copies, each with one other
       change of release 1.3.3 undone and the zeroing kept: the core copy
       released by the pin through its three flops, and the core copy
       released from its second flop; passes only if each fails the
       judgement in some set and no run is broken
   * - ``bank-pulse-unit``
     - the capture unit's three documented runs and the drift testbench's
       five on release 1.3.3's copy, from the copy's root in both modes, each
       of which must pass with the same figures in both

``BANK_PULSE_MODE=verilator`` builds the testbench once in the Verilator mode
of the simulator and runs the binary at each phase, in place of the
four-state runs. Each run stops after ``BANK_PULSE_TIME_LIMIT`` seconds (300).
The judgement exits with 1 when a rule fails and with 2 when a run is broken:
a missing or unparsed log, an exit status other than 0 or 1 (a crash, or the
time limit), a trial or rule missing, or a verdict that the counts
contradict.

Delay model
^^^^^^^^^^^

Zero-delay simulation gives every path from a bank clock edge the same time,
so it cannot show which ``core_clk`` edge first sees each of two such paths.
There, release 1.3.3 passes every rule with any one of its three changes
undone: the release by the bank copy, the third edge of the core copy, or the
zeroing of the read pointer in hold. The demo therefore undoes two.

``scripts/bank_pulse_delays.py`` copies release 1.3.3's RTL with two
transport delays, each taken from the bank clock edge that changes the net
and read from a plusarg that the run must give:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - plusarg
     - net and loads
     - layout, SS
   * - ``+reset_path_ps``
     - ``bank_reset_n``, the bank copy of the bank reset, into the core
       copy's first flop
     - 252.6 ps
   * - ``+gray_path_ps``
     - ``write_gray``, all three bits together, into the rising and falling
       synchronizers
     - 240.1 ps

The layout's figures run from the bank clock pin. Nothing else is delayed.
Both clocks reach every flop at their pins, and a flop takes its input
exactly at its edge, with no setup, hold or metastability. The model shows
which edge first sees each path, and nothing of a flop whose input changes
at its edge.

The bank copy rises at the second bank clock edge after the pin, and the write
pointer takes its first step one period later. Where a ``core_clk`` edge falls
after the Gray path's arrival and before the reset path's, the core copy's
first flop takes the release one edge later, against the pointer's
synchronizer, than with no delays. At the end of the hold the synchronized
pointer then already shows the reset's first word. Without the zeroing the
read pointer takes 1 there, and that word is never read. In the model this
happens at the phases from ``T - 252.6`` to ``T - 240.1`` ps, 637 to 648 ps.
The layout's core clock reaches these flops about 159 ps after its pin
(sign-off's arrival at ``u_capture.u_write_gray_sync``, Worst endpoint by
class), so its band lies near 796 to 807 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - set
     - reset path (ps)
     - Gray path (ps)
     - phases (ps)
   * - ``layout``
     - 252.6
     - 240.1
     - every phase from 630 to 655, and 22, 300, 600 and 800
   * - ``reset_late``
     - 740.1
     - 240.1
     - 100, 300, 500, 640 and 700; the band runs from 149 to 648
   * - ``reset_early``
     - 252.6
     - 752.6
     - 100, 300, 500, 640 and 700; no word can be skipped

The judgement fails a delay run as broken unless its log gives both delays
of its set.

Metal-only change of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bank-reset`` (``mk/eco3_metal.mk``) checks release 1.3's partition
and release 1.3.2's top against ``eco/base_digests.txt`` and
``eco/reset_digests.txt``, synthesizes the patched partition with the base's
settings, and patches release 1.3's final partition database on its own
spares with the edits of ``capture_edits.json``, which are written by hand:
synthesis folds the read side's hold into the pointer logic, where the search
of ``scripts/eco/patch.py`` for points of difference finds none that a few
gates can carry. The script (``--given``) simulates the edited netlist against
the patched one and proves every register that an edit reaches. The script's
``--joins-carry`` option, which leaves the points past a proved join to that
join, built the patch of the first version of the change (without the
zeroing) at commit ``1212943``; no build uses it now. The edits are
applied, only the changed nets are routed on M2 to M5 and spliced back, and
the final stage extracts and writes the netlist with no repair or fill. The
changed partition's GDS, abstract and timing views at SS, TT and FF follow.
The top is release 1.3.2's DEF, netlist and SPEF, copied unchanged, streamed
with the changed partition's layout. ``constraints/cpnc_bank_eco3.sdc`` adds
the exception of the new crossing, from the bank copy of the reset to the
core copy's first flop, after ``constraints/cpnc_bank.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target or file
     - runs
   * - ``signoff/cpnc_bank_eco3.toml``
     - the changed partition against the patched RTL, with ``[frozen]``
       from release 1.3's final partition DEF, zero-change goals, the new
       crossing, and the bank pulse testbench at eight phases as an extra
       bench, which sign-off runs in its coverage and mutant checks (its
       ``bench`` and ``gatesim`` run the design's own bench alone)
   * - ``signoff/cpnc_eco3.toml``
     - release 1.3.2's top with the changed partition's views. It has no
       ``[frozen]`` table, because sign-off refuses a start that is the final
       layout itself, and make compares the copy with release 1.3.2's files
       byte for byte instead
   * - ``eco3-checks``
     - the patched model's tests, the reset synchronizer testbench, the
       four-state run, every run of ``designs/cpnc_eco3.json`` with the
       status and reset monitors, and ``bank-pulse-eco3``,
       ``bank-pulse-demo``, ``bank-pulse-unit``, ``bank-pulse-delays`` and
       ``bank-pulse-delays-demo``
   * - ``bank-pulse-eco3-netlist``
     - the bank pulse testbench at every phase on the changed partition's
       routed netlist, with the kit's cell models and no delays
   * - ``checks-eco3``
     - the project checks on both levels of release 1.3.3, each on its
       sign-off output (``runs/checks_eco3.rst``)

Release 1.3.4
-------------

Release 1.3.4 lets only fresh training words align the banks. The aligned
state is set only by four training words that were written after the latest
reset of their bank and are read with the ``DELAY`` values in force. Before
it, the flags read in the cycle after a ``DELAY`` change, which were
addressed with the old delays, and the flags that a bank wrote before its
reset could set the state again, so that misaligned words left valid
(``runs/realign.rst``). ``make eco4-patch`` applies the patches below after
release 1.3.3's to a copy under ``build/eco4/src``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``deskew_rtl.patch``
     - ``cpnc_deskew`` masks the set term of the aligned state in the cycle
       after ``delay_changed``, with a flop on the free ``core_clk``, clears a
       bank's training flags beside its SRAM while its ``bank_reset`` is
       high, and reads them as zero at the lead read meanwhile
   * - ``deskew_tb.patch``
     - the ``realign`` run of the top testbench: 21 ``DELAY`` writes whose
       first cycle lies five, six or four cycles before a pattern's read, 12
       writes that set a short ``DELAY`` right, 184 bank resets placed while
       a pattern is in the delay line, and 128 fresh patterns whose late
       bank is reset before its training word (``mk/realign.mk``)
   * - ``deskew_doc.patch``
     - the data path's alignment rule, and the interface's ``DELAY``-write row
       without its former exception

The change clears 512 flag flops on a bank reset, which alters the
next-state logic of every one of them. The top's spare cells cannot carry
that, so release 1.3.4 is a new run of the top's frozen flow from the patched
RTL (``make eco-deskew``, ``mk/eco4_run.mk``), in ``build/eco4_flow``, over
release 1.3.3's partition. The run uses the base's scripts and settings,
except that every signal pin is drawn as release 1.3's top has it
(``flow/keep_pins.tcl``), because the pin placer puts the west edge's pins
by the netlist. Releases 1.3.1 to 1.3.3 kept those pins. The partition's
layout, views and hand-off folder are release 1.3.3's, built by ``make
eco-bank-reset``'s partition stages, which now check release 1.3's digests
alone. Release 1.3.4 needs neither the metal-only changes of the top in
releases 1.3.1 and 1.3.2 nor release 1.3.3's copy of the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target or file
     - runs
   * - ``signoff/cpnc_bank_eco4.toml``
     - release 1.3.3's partition against release 1.3.4's RTL and bench, with
       release 1.3.3's ``[frozen]`` table, goals and extra bench
   * - ``signoff/cpnc_eco4.toml``
     - the new top, with ``[frozen]`` from release 1.3's final top DEF on
       ports, pins, pin order and outline, a fault that moves a pin, and the
       realign run among its extra benches, since the design's bench holds
       sign-off's limit of twelve runs
   * - ``eco4-sweep``
     - the phase sweep and the latency drift runs on the copy
   * - ``eco4-checks``
     - the patched model's tests, the configuration unit, clock root and
       reset synchronizer testbenches, the four-state run, every run of
       ``designs/cpnc_eco4.json`` with the status and reset monitors, the
       realign runs, release 1.3.2's reset-word and gate release runs on
       its copy, and release 1.3.3's bank pulse runs
   * - ``eco4-netlists``
     - the realign run, and the gate release and reset-word testbenches, on
       the new top's netlist beside release 1.3.3's partition netlist, and
       the bank pulse testbench on that partition's netlist
   * - ``checks-eco4``
     - the project checks on both levels, each on its sign-off output, with
       the new top's own chain list (``runs/checks_eco4.rst``)
   * - ``handoff-eco4``
     - ``build/handoff/release_1.3.4``: the new top's views and constraints,
       and release 1.3.3's partition folder, copied
