Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the design (or the reason for none) and the testbench run or flow
run that covers it. Testbench runs are named by their plusargs (see
``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Banks 0, 1 and 3 arrive 32 cycles before bank 2. The samples meet after
       the SRAMs, but estimates that skip the delay correct 24 of 32 samples
       with an estimate 32 cycles early.
     - serious
     - Each estimate is delayed by its bank's ``D_b`` like the bank's samples,
       so that it starts its ramp at the word after its window.
     - ``test=deskew``: skews 32, 0, 17 and 5, changing jitter, 40,000
       cycles bit exact; ``test=spread``
   * - 2
     - Sample 31 of a cycle needs bank 0's first sample of the next word. A
       partition holding only the current word gets one sample per cycle
       wrong.
     - serious
     - The top builds the neighbor words for every partition, reads bank 0
       one cycle ahead and holds bank 3's last sample.
     - ``test=wrap``: distinct values across the wrap; ``test=workload``
   * - 3
     - After power-up or a dark period the first reads return unwritten
       entries, and ``eq_valid`` is unknown.
     - minor
     - A valid bit per SRAM entry in flops beside the SRAM.
     - ``test=dark``; the four-state simulation after reset
   * - 4
     - On a dark channel at power-up every root gate stays closed, so flops
       with synchronous resets behind them are never reset.
     - serious
     - Each gate enable is the OR of activity and the core reset term, held
       for the reset pipeline's depth.
     - ``test=dark``: core reset on a dark channel, then light, bit exact
   * - 5
     - A bit error turns a length of 1 into 129, and the parser loses framing
       for good; a truncated packet does the same.
     - serious
     - Header marker and check, length capped at 16, word-by-word hunt for
       the next good header after any error.
     - ``test=config``: truncated packet, corrupted length and bad CRC, each
       followed by good packets
   * - 6
     - A core reset alone restarts the elastic buffers, each may move its
       bank by one cycle, and the output stays valid but misaligned.
     - serious
     - After any reset the output stays invalid until the training pattern
       has passed the delays aligned.
     - ``test=resets``: each reset alone in mid-traffic, and an access in the
       first cycle after it; ``test=retrain``
   * - 7
     - ``D_b = 120`` reads the address being written, and larger values wrap
       to short delays. A change in mid-traffic had no defined cycle.
     - minor
     - ``D_b`` is 0 to 63, a larger write is refused with ``BAD_VALUE``, and
       the cycles of a change in mid-traffic are defined in :doc:`interface`
       (Where requests meet).
     - ``test=delay``
   * - 8
     - Point bumps 50 um apart read 2.0 to 2.4% at the top against a top
       share of 2.0%.
     - serious
     - Limits split 2.5% top and 0.5% partition; bumps modelled by their pad
       footprints, a VDD and VSS bump near each SRAM, an M5 macro grid on each
       SRAM.
     - sign-off ``ir`` at both levels: the partition drops 0.37% and the top
       2.28% once its M8 and M9 straps cross every SRAM
       (``runs/top_closure.rst``)
   * - 9
     - The cell limits are twice the estimates, so the size check allows far
       more than planned.
     - serious as raised
     - No change. The counts are estimates; area is held by the utilization
       targets, by ``TAPS`` and by the outline fixed at RTL freeze.
     - first synthesis of each level (``runs/``)
   * - 10
     - A 257 x 22 um strip cannot hold the SRAMs and 16,000 cells at 52%.
     - minor
     - Utilization is taken over each region less SRAMs and halos; the strip
       is sized from its content.
     - the utilization script on the first placement of each level
   * - 11
     - Bank 1 alone is reset and restarts one cycle later, so ``D_1`` should
       fall by one. The training pattern on all four banks would raise
       ``eq_valid`` although bank 1 is still one cycle late.
     - serious
     - The aligned state is set only when the training word leaves all four
       delayed reads in the same cycle, and is cleared by any reset and any
       change of a delay.
     - ``test=resets``, ``test=delay``
   * - 12
     - The channel is dark, so the data path gate is closed, and a bank reset
       cannot clear alignment state behind it. When light returns, the
       output is valid on misaligned data.
     - serious
     - The aligned state is kept on the free ``core_clk``.
     - ``test=dark``: a bank reset on a dark channel
   * - 13
     - Integration windows counted from the core reset start at a different
       word when the elastic buffer's latency differs by one cycle, so the
       estimates depend on the bank clock phase.
     - serious
     - Each bank's window restarts at its training word and counts valid
       words, so windows are tied to the data.
     - ``test=deskew`` at two sets of bank clock phases, both bit exact;
       ``test=spread``
   * - 14
     - The flat timing across both levels misses setup by 21.1 ps at SS on
       ``cfg_in_data[17]`` to ``u_config.u_registers.delay[16]`` (Project
       checks, flat setup slack of the top, layouts of ``ec34f64``). The
       configuration ports have 490 ps of the cycle each way, and six gates
       of the parser's CRC compare and commit stand behind the input port.
     - serious
     - The configuration ports are registered both ways through a two-word
       skid buffer each. ``cfg_in_data`` and ``cfg_in_valid`` go straight into
       flops, ``cfg_in_ready``, ``cfg_out_data`` and ``cfg_out_valid`` come
       from flops, and ``cfg_out_ready`` passes one gate. A response starts
       four cycles after the request's last word instead of two.
     - ``test=cfgstream`` (also run within ``test=config``): valid and ready
       toggling every cycle and at random over 540 packets, every response
       word and the port timing checked; the flat timing check on the next
       layout
   * - 15
     - A dark partition still clocks all 592 bank-side flops, because the
       input register and the elastic buffer's entries hold their data
       through a multiplexer in front of a free-running flop, while the data
       path chapter says that an idle bank clocks only its valid and pointer
       flops. The idle ratio is 14.5% at SS against the 15% limit (Project
       checks, idle power, layouts of ``b23e991``).
     - serious
     - The input register's data flops are clocked through a
       ``cpnc_clock_gate`` that ``adc_valid`` opens, and each entry's data
       flops through a gate that the entry's write opens (write pointer at
       the entry and ``input_valid``). ``scan_en`` holds all nine gates open
       in shift. The valid, pointer, Gray and activity flops stay on the free
       bank clock.
     - the capture testbench, which also counts every gate's edges; every
       testbench run and sign-off's mutants at both levels; the partition's
       layout, with the gates' enable checks, the bank clock tree and the
       scan shift; the idle power check with the new partition in the
       released top (``runs/bank_clock_gates.rst``)
   * - 16
     - Once a bank clock moves after its elastic buffer has started, each
       word's latency follows the buffer's fill, 22 cycles plus the fill, and
       the buffer starts at a fill of two. With the testbench's own drift the
       latency less the delay reads 25 cycles and with 667 ps of drift 26,
       against the specification's 24, and a clock that moves later than its
       start by one period plus its start offset slips the buffer (drift
       runs of ``e33f207``, ``runs/latency_drift.rst``). The capture unit's
       ``act`` leads the first word after a dark period by 2.00 cycles and
       by 1.00 where the clock wanders, against 3 and 2.
     - serious
     - The specification bounds the drift at one period either way with a
       quarter period more free of slips (Clocks, Bank clock drift). The
       buffer starts at a fill of three, which takes one cycle, and two
       cycles are taken out elsewhere: each entry is written straight from
       the ADC port, and the partitions' lane registers drive ``eq_data``
       without a second register in the top. ``act`` leaves from its
       synchronizer's last stage. The latency less the delay is then 23
       cycles nominal, 24 one period earlier and 22 one period later. A
       review of the changed pipeline found that the locked testbench's
       pause of two periods on bank 3 (``test=resets``) set no slip at
       start phases where the clock had not yet drifted past its start
       offset, because from a fill of three the buffer runs dry only after
       two periods plus that offset. The write pointer is therefore also
       synchronized on the falling edge of ``core_clk``, and the slip bit
       sets when the view that falls to one entry first at a late drift of
       one and a half to two periods shows one entry. It found the drift
       target judging the latency on runs beyond the bound, and stale
       descriptions of the removed registers, which were corrected.
     - ``make latency-drift`` (bound and margin cases at nine start
       points, and the runs with resets, delay changes, retraining and
       dark periods); ``test=resets`` at start phases 2, 444 and 887 ps; the
       capture testbench's ``act`` rule at its seeds; the phase sweep
   * - 17
     - Neither level has spare cells, so a functional change after release
       1.2 costs every mask. The changes expected late are status and control
       bits in the configuration unit, a gate or a flop in a bank's deskew
       and interpolator column, control of the capture and estimator units,
       and setup or hold buffers anywhere.
     - serious
     - Release 1.3 places spare clusters after global placement on a grid
       that puts every point of each level's standard-cell area within 25 um
       (Manhattan) of a cluster: 3 columns by 4 rows in the partition, a row
       along the strip in the top, a small cluster in the port rows under
       each partition, and a triple cluster inside the configuration unit's
       fence with five core_clk flops and three copies of the gate mix. A
       partition cluster holds three INVx2, two BUFx2, three NAND2xp5, three
       NOR2xp33, AND2x2, OR2x2, AOI21xp5, OAI21xp5, two AOI22xp5 (an AOI22
       with an inverter is the
       multiplexer, which the kit lacks), OAI22xp5, XOR2xp5 and XNOR2xp5 in
       RVT, the threshold voltage of most of the logic and the least
       leakage, two BUFx4 in LVT as setup buffers, and one SDFHx1 of each
       clock domain that has flops nearby. The top's clusters take the same
       gates in x1 drives and four BUFx4, because an ECO's nets there run
       between clusters 22 um apart and along the strip.
       Gate inputs and each flop's D are tied low through a TIELOx1 of the
       cluster's own, each flop's SE goes to ``scan_en`` and its SI to the
       chain. Gates,
       ties and tie nets are ``dont_touch``, so repair, resizing and the
       threshold-voltage recovery leave them alone. Spare flops stay free
       for the tree builder, which a fixed flop stops: each is clocked from
       its domain's net before the tree is built and stitched into that
       domain's chain with D tied, so a flop that an ECO takes is clocked
       and scanned already and the ECO leaves the tree alone. They are
       ``dont_touch`` from the tree on. The cost is about 1 to 2% of each
       level's cells.
     - the spare table and cluster distances of each level, and the cost
       against 1.2 in area, utilization, leakage and the idle share
       (``runs/spare_cells.rst``); both levels' sign-off and project checks
       of release 1.3
   * - 18
     - The line card's power manager must read whether the channel is lit
       and which banks carry traffic, which it can only infer today from
       ``eq_valid`` that it cannot see.
     - serious
     - Release 1.3.1 adds ``STATUS`` bit 13 ``lit`` (the root clock gates'
       enable) and bits 17:14 ``active`` (each partition's ``act`` as the top
       registers it) as live fields captured in the read snapshot, as a
       metal-only ECO on 1.3's final top database. The patch in ``eco/``
       takes them into the interface, the model, the RTL and the
       testbench of a copy. The patched RTL is synthesized, and
       ``scripts/eco/patch.py`` simulates it against the layout's netlist,
       puts the five new snapshot registers on spare core_clk flops of the
       configuration cluster, re-drives each layout net at its first point
       of difference, joins each change to the base logic on the net or on the
       gate inputs in its cone where the base timing leaves the most slack,
       maps the logic in between onto spare gates by synthesis and places it
       by its loads, keeps every segment between spare repeaters within
       45 um, and checks the edited netlist against the patched one before
       any edit is made.
       Only the changed nets are routed, with every other net held as
       special wiring, and the routes are spliced back. The new paths are
       timed at SS and FF with OCV and uncertainty like the rest.
     - the ECO's own sign-off configuration (``[frozen]``, ``equiv``, ``rtl``
       and the patched bench); the patched testbench's runs; the record of
       spares taken, nets rerouted and layers changed
       (``runs/eco_status_activity.rst``)
   * - 19
     - A falling-edge flop first on a chain captures at half the period, so
       the scan input's budget in func and shift leaves nothing, and one at a
       chain's tail launches half a period late. A rising flop followed
       directly by a falling one leaves the falling one a copy of its
       neighbour.
     - serious
     - Every chain keeps a rising-edge flop at both ends. The six
       falling-edge flops of each partition are entered from a rising-edge
       flop through a lock-up latch (DLLx1) transparent while the clock is
       low, and leave straight into a rising-edge flop.
     - shift-mode timing at both corners; the scan shift simulation through
       that chain, and its demo without the latch; the scanned share of
       flops before and after (``runs/scan_falling_edge.rst``)
   * - 20
     - An incremental route moves wires that the change never named: the
       router rips up neighbours and the clock trunks, and ``clock_tree`` in
       ``[frozen]`` compares cells, places and sinks, not wires, so the
       ``core_gclk`` arrival at the partitions could move unseen. The
       database also refuses connections to a ``dont_touch`` cell.
     - serious
     - Only the change's nets are routed, every other net held as fixed
       special wiring, and their routes are spliced into the patched DEF.
       ``[frozen]`` names the layers that the change leaves alone.
       ``dont_touch`` is cleared only on the spares taken.
     - nets rerouted and layers changed in the ECO record; the
       ``core_gclk`` window check and flat timing on the changed top
   * - 21
     - With the RTL and testbench edited in place, a fresh clone's ``make
       signoff`` builds the new fields into the base layers, the ``[frozen]``
       start is no longer 1.3, and nothing judges 1.3 any more.
     - serious
     - The base RTL, testbench and scripts stay unchanged. The change is a
       patch in ``eco/`` that make applies to a copy, and the ECO has its
       own sign-off configuration with the same locked limits, a
       ``[frozen]`` table and its own targets.
     - both configurations run from one fresh clone
   * - 22
     - Synthesis folds the activity and reset terms into the five gate
       enables, so no net carries the activity term alone, and the register
       file's snapshot needs the new bits as flops.
     - serious
     - ``lit`` is defined as the root gates' enable, and the interface states
       where it differs from the activity term (during a core reset and the
       reset pipeline's depth after it). The configuration cluster holds
       five spare flops and about twenty gates, with repeaters along the
       strip.
     - ``equiv`` and ``rtl`` of the ECO configuration; the patched runs across
       a reset and a dark-to-lit change
   * - 23
     - The ECO's ``[frozen]`` start is the base rebuilt in the release clone,
       so a base that differs from the released one in a cell or a via would
       pass.
     - minor
     - The 1.3 release notes record each level's GDS digest, and the ECO
       rebuilds the base first and stops unless its digests match.
     - the digest compare in the release 1.3.1 run
   * - 24
     - ``act`` has no reset and the clock root follows it again in the first
       cycle after a core reset, so a read after a core reset in mid-traffic
       returns ``lit`` 1 and ``active`` 1111 where a reset-0 field expects 0.
       After a bank reset ``active[b]`` reads 0 or 1 by when words resume,
       and the gates close about 132 cycles after the last valid word, not
       128, a cycle either way with the bank clock's phase.
     - serious
     - Both fields are defined as live values: 0 while the core reset holds,
       ``active[b]`` 0 while bank ``b`` is in reset, and their latency from a
       bank's first and last valid word as a range of cycles. The patched
       check accepts either value inside that range.
     - the patched ``test=resets`` and the dark-to-lit and lit-to-dark runs
       at several start phases
   * - 25
     - The routed database is followed by the timing ECO, threshold-voltage
       recovery and final stages. An ECO on the routed database followed by
       them resizes and swaps cells, and a ``[frozen]`` start before them
       counts 1.3's own repairs and fill as changes.
     - serious
     - The ECO starts from 1.3's final database, the one its GDS is streamed
       from, no repair, recovery or fill stage runs after it, and
       ``[frozen]`` starts from the same database.
     - ``[frozen]`` with placement and base layers passing, and
       ``cells_resized`` and ``cells_moved`` at zero
   * - 26
     - The clusters' tie nets are ``dont_touch``, and the database refuses to
       disconnect a pin from a ``dont_touch`` net, so the ECO's first edit of
       a spare stops the run.
     - serious
     - The ECO clears ``dont_touch`` on each tie net that it edits and sets it
       again after the edits.
     - the ECO's connection stage on the 1.3 database, with no database
       error in its log
   * - 27
     - With one flop per domain in a cluster the configuration cluster has
       two core_clk flops, so three of the five new snapshot registers would
       take flops up to 70 um east and use up the core_clk spares over
       banks 0 and 1.
     - minor
     - The configuration cluster holds five core_clk flops, and the spare
       table counts flops by cluster and clock.
     - the spare table; the ECO record shows all five registers on the
       configuration cluster's flops
   * - 28
     - The top's port rows under each partition (y 0.5 to 1.9 um) are
       standard-cell area at least 105 um from any strip cluster, and their
       region admits only its own group's cells, so hold buffers on the ADC
       paths would have no spare. A partition grid of 4 columns by 3 rows
       would leave corners 25.1 um from a cluster.
     - minor
     - A small cluster of buffers, inverters and a tie cell stands in the
       port rows under each partition, in that region's group. The partition
       grid is 3 columns by 4 rows (23.5 um at most).
     - the distance check over every row of each level in the spare table's
       generator
   * - 29
     - Where the remapped logic no longer reads a replaced net's old value,
       that net keeps only its driver and no route, and the splice stopped on
       it as unrouted.
     - minor
     - The splice lists nets left with one pin apart from unrouted ones and
       passes them. The ECO record names them.
     - the splice report of the ECO run
   * - 30
     - Repeaters were placed at 8 um and then at equal shares of the rest, so
       the ``lit`` net from the north centre to the configuration fence kept
       a gap of 60 um and ``active[3]`` one of 70 um.
     - minor
     - Repeaters are spaced evenly at 35 um at most, and the patch stops if a
       segment between the spares chosen is longer than 45 um.
     - the segment lengths in the ECO's patch report
   * - 31
     - ``lit`` is the gate enable, which is 1 during a core reset, so a field
       defined as 0 in reset contradicts the RTL. No read can be answered
       during a core reset, and a stopped bank clock leaves ``active[b]`` and
       ``lit`` at 1.
     - minor
     - The interface gives ``lit`` as 1 while the gates are held open by the
       reset pipeline and ``active`` as 0 from the third edge of a core
       reset, states that neither can be read then, and states the stopped
       clock case.
     - the patched ``test=resets`` read in the first cycle after a core
       reset in mid-traffic
   * - 32
     - The specification and the integration notes gave the die as 138.0 um
       high and the west pins up to y = 135.9 um, while the strip's growth
       left it at 135.594 um.
     - minor
     - Both documents give 269.568 x 135.594 um and the pin places of the
       built layout, and the cluster pitch is derived from the built strip.
     - the floorplan check's die figure
   * - 33
     - Release 1.3.1 ships with two defects at a core reset. ``cfg_in_ready``
       falls in cycle 3 after ``core_rst_n`` falls while the configuration
       unit's reset is asserted from cycle 2, so a word offered in cycle 2 is
       accepted and then dropped (rule ``ready_in_reset`` of ``make
       reset-word``, 167 of 192 trials). With traffic running through a core
       reset, the root gates' enable is 0 in cycle r4, so the fifth
       ``core_clk`` edge after the release does not reach the gated clocks,
       because ``act_seen`` is cleared with ``rst_n`` and refilled one edge
       after it rises while the hold count is zero.
     - serious
     - Release 1.3.2 fixes both as a metal-only ECO on 1.3.1's final top
       database, with patches in ``eco/`` stacked on 1.3.1's for the RTL,
       model, testbenches, interface, specification and integration notes.
       ``cfg_in_ready`` stays a registered port, because the fabric's 490 ps
       leaves about 372 ps for a gate after the flop and the root's reset
       tree to the west end. The parser's ready flop takes its old data term
       ANDed with the clock root's ``bank_rst_n`` (low from cycle 1), so it
       falls in cycle 2, while its ``rst_n`` term keeps the rise in cycle r5.
       The join is made on spare gates of the configuration cluster, fed from
       the west end of the existing ``bank_rst_n`` tree to the partitions
       through spare repeaters at most 45 um apart. ``make gate-release``
       showed the closed cycle without an effect on data (row 38), and the
       fix is still made, because a clock gate must not close on a running
       channel: the clock plan opens the gates before the first valid word
       and closes them only after the last one has left. ``act_seen`` is
       cleared by ``bank_rst_n`` instead of ``rst_n`` and follows ``act``
       from Er4, the edge at which the reset term drops, which is four gate
       inputs at the clock root reconnected to ``bank_rst_n`` with no spare.
       ``hold_count`` is set to its full count while ``rst_n`` is low
       (row 39), so the gates stay open for the hold after every release.
       ``active`` is 0 from the second edge after the fall and follows the
       reports from Er4, and ``lit`` reads 1 for the hold after every core
       reset, also on a dark channel. No new flop is needed. The new paths
       (the join into the ready flop's D, ``bank_rst_n`` to the four
       ``act_seen`` flops and to the hold count) and the existing
       ``bank_rst_n`` paths into the partitions (row 40) are timed at SS and
       FF with OCV and uncertainty like the rest. The gate enable check at SS
       and FF, scan shift with ``scan_en`` high and the ``core_gclk`` window
       at the partitions are rechecked on the changed top.
     - the ECO's own sign-off configuration (``signoff/cpnc_eco2.toml``:
       ``[frozen]`` from 1.3.1's final DEF, ``equiv`` and ``rtl`` against the
       twice-patched RTL, its bench, timing with the port budget of
       ``cfg_in_ready``); ``make reset-word-eco2`` and ``make
       gate-release-eco2`` on the twice-patched RTL and on the changed top's
       netlist; ``make checks-eco2``; the record of spares, nets, paths and
       layers (``runs/eco_reset.rst``)
   * - 34
     - ``make reset-word`` simulates the checkout's RTL and testbench, not
       the patched copy. With its pending row removed, a fresh clone's
       release run fails ``ready_in_reset`` in 167 of 192 trials, although
       1.3 and 1.3.1 still ship the miss.
     - serious
     - The base's target and its ``reset_word`` row stay. A target of its
       own runs the reset-word testbench, patched through ``eco/``, on the
       twice-patched RTL, with no row, and the release runs both.
     - ``make reset-word`` and ``make reset-word-eco2`` in the 1.3.2 release
       run; ``make reset-word-eco2-demo`` fails on a doctored case
   * - 35
     - The first edit disconnects a spare input from its ``dont_touch`` tie
       net, so the database refuses it and the stage stops, or the stage
       breaks the rule that only the spares taken lose ``dont_touch``.
     - serious
     - ``dont_touch`` is cleared on the spares taken and, for the edit alone,
       on their tie nets, as in 1.3.1.
     - the connection stage's log; ``[frozen]`` passing with
       ``cells_added`` at 0
   * - 36
     - ``cfg_in_ready`` as the ready flop ANDed with ``rst_n`` puts the
       root's ``rst_n`` tree to the west end and a spare x1 gate inside
       888.9 - 490 - 27 = 372 ps, while the one-gate ``cfg_out_ready`` path
       already leaves 14.2 ps, and the specification and integration notes
       state that the port comes straight from a flop.
     - serious
     - The port stays registered. The ready flop's D takes its old term
       ANDed with ``bank_rst_n`` (low from cycle 1) and ``rst_n``, so it
       falls in cycle 2 and still rises in cycle 5 after the release.
     - the sign-off port budget of ``cfg_in_ready``; the reset-word rules on
       the twice-patched RTL and netlist
   * - 37
     - A testbench added to ``tb/`` enters 1.3.1's copy through the ECO's
       base file list, and a test change of an ECO belongs in ``eco/``.
     - moderate
     - The root-gate run's testbench lives in ``eco/`` and make puts it
       beside the copy's files.
     - the 1.3.1 build in the 1.3.2 release run, its GDS digest equal to the
       recorded one
   * - 38
     - The reset term does hold the enable through cycle 3 after the release.
       The lost edge, which ends cycle 4, comes from ``act_seen`` being
       cleared in reset and refilled one edge after ``rst_n`` rises, and the
       capture's read side cannot read before cycle 6, so no data may be
       lost. Row 4 set the enable across a reset for a dark channel and did
       not cover a running one.
     - minor
     - The run of the gates across a release decides whether there is an
       effect, and row 33 decides the fix with that evidence. A
       reconnection that releases ``act_seen`` from ``bank_rst_n`` needs no
       spare flop but moves ``active``'s cycles as well as ``lit``'s, so the
       row covers both.
     - ``make gate-release`` on 1.3.1's RTL, ``make gate-release-eco2`` on
       the twice-patched RTL and on the changed top's netlist
   * - 39
     - The first form of the fix cleared ``act_seen`` with ``bank_rst_n``
       alone. With a bank's traffic paused around the release (two invalid
       words, after which its report drops for one bank cycle), ``act`` is 0
       in cycle r3, ``act_seen`` is 0 at Er4 and the hold count is 0, so the
       enable is 0 in cycle r4 and the gates still close on a running
       channel. With one valid word in three, a third of the phases close a
       cycle.
     - moderate
     - ``hold_count`` is set to its full count while ``rst_n`` is low, a
       change of its data logic on spare gates at the clock root. The gates
       then stay open for the hold after every release, and the interface
       states that ``lit`` reads 1 through it on a dark channel.
     - the gap trials of ``make gate-release-eco2`` on the RTL and the
       netlist; ``make gate-release-demo`` with the hold's reset value put
       back to 0
   * - 40
     - A tap on the output of the INVx1 after ``bank_rst_n`` loads the net
       that feeds every partition's ``core_rst_n`` pin, so the existing reset
       paths into the partitions slow down (``u_bank0/core_rst_n`` went from
       +98.8 ps to a violation in the ECO's own report of a first run).
     - moderate
     - The patch taps a changed register's inputs only where the driver's
       setup slack at SS keeps the tap margin (80 ps), prefers drivers
       stronger than x1 and then the nearest one, and the join of the ready
       flop reads ``bank_rst_n`` from the tree's west end, near the
       configuration unit.
     - setup and hold at ``u_bank0`` to ``u_bank3/core_rst_n`` in the ECO
       sign-off, against 1.3.1's figures
   * - 41
     - The repeater chain from the clock root to the west end took five
       strip repeaters with a last segment 0.5 um inside the 45 um rule,
       and a later run stopped with no spare buffer in reach, because the
       strip's repeaters near the clusters that 1.3.1 used were taken.
     - moderate
     - The west-end tap needs one repeater. The record gives the segments
       and the spares left in each strip cluster.
     - the patch report's segment list; the spare count per cluster in the
       record
   * - 42
     - The specification's "every core flop leaves reset in the same cycle",
       the interface's reset window (third edge after the fall to the
       fourth after the rise), its "``cfg_in_ready`` is high while the parser
       hunts" and 1.3.1's activity text ("0 in the cycle after that", "reads
       dark at once") become false with the change, and row 33 had the
       closed cycle at the fourth edge instead of the fifth.
     - minor
     - The document patch states each of them for 1.3.2, and row 33 is
       corrected.
     - the document patch against the runs of ``make gate-release-eco2`` and
       ``make reset-word-eco2``
   * - 43
     - Releases 1.3 to 1.3.2 restart the elastic buffer from stale entries
       after a bank reset pulse with no bank clock edge inside. The write
       pointer is cleared only at the first bank edge after the release, but
       the core copy of the reset, released by the pin, ends the read side's
       hold at the second core edge, while the synchronizer still shows the
       old pointer. The read pointer keeps it, the fill jumps to ``(0 - old)
       mod 8``, and words leave ``raw_data`` twice, up to 8 cycles late, with
       the slip flag set.
     - serious
     - Release 1.3.3, a metal-only ECO of the partition under release
       1.3.2's top. The core copy is released by the bank copy through its
       two flops and a third edge, so the hold ends only after the cleared
       pointer has crossed, and the interface states that a bank reset of any
       width flushes the buffer.
     - ``make bank-pulse`` (OPEN on the frozen RTL), ``make bank-pulse-eco3``
       on the patched RTL and ``make bank-pulse-eco3-netlist`` on the
       changed partition's netlist, the extra bench of
       ``signoff/cpnc_bank_eco3.toml``; ``make bank-pulse-demo`` with the
       core copy released by the pin
   * - 44
     - Two core flops after the bank copy are not enough. The last pointer
       taken in the hold is the one the Gray synchronizer's first flop took
       one edge before the core copy's first flop saw the release, which can
       be the edge at which the cleared pointer changes several bits at once.
     - moderate
     - A third flop, without reset, after the core copy's two; its output is
       ANDed with the second's, so the copy still falls at once with the pin.
     - ``make bank-pulse-delays-demo-chain``: the delay model fails the copy
       released from the second flop, where zero-delay runs pass it
       (``runs/bank_pulse.rst``)
   * - 45
     - With the third edge the read pointer is taken from the Gray value of
       the edge at which the core copy's first flop sees the bank copy's
       release. Where the bank copy reaches that flop later than the
       pointer's first increment reaches its synchronizer, the read pointer
       starts at 1, and the first word accepted after the reset is never
       read. On the routed partition the reset path is 12.5 ps slower at SS.
       With both paths modelled as transport delays, the copy without the fix
       loses that word in every trial at bank clock phases of 637 to 648 ps.
     - moderate
     - While the core copy of the bank reset holds, the read pointer is kept
       at 0, where the write pointer restarts, so the ordering of the two
       paths no longer matters. A core reset alone still follows the
       synchronized pointer.
     - rule ``first`` of the bank pulse testbench; ``make
       bank-pulse-delays`` with both paths modelled, and its demo without
       the zeroing
   * - 46
     - The new crossing from the bank copy into the core copy's first flop
       has no exception in the partition's constraints, so it is timed as a
       synchronous path and misses hold by 6.5 ps at FF in both modes.
     - serious
     - ``constraints/cpnc_bank_eco3.sdc`` bounds it to 600 ps with no hold
       check, like the partition's other ``bank_clk`` crossings, and sign-off
       and flat timing read it after the partition's constraints.
     - the ``slack``, ``constrained`` and ``crossings`` checks of
       ``signoff/cpnc_bank_eco3.toml``; ``make checks-eco3``
   * - 47
     - The bank pulse testbench allowed the first word after a reset to be
       lost, because its loss window ran to two cycles after the reset
       ended, so it could not see row 45.
     - minor
     - The testbench requires that word to leave ``raw_data`` once at the
       reference latency, and the loss window ends before it.
     - ``make bank-pulse-delays-demo``
   * - 48
     - The interface, specification and integration notes say every reset is
       released through a two-flop synchronizer on its own clock and that
       the reset synchronizers are not scanned, which the core copy of the
       bank reset and its third flop make false.
     - minor
     - ``eco/capture_doc.patch`` states the core copy's release and its
       scanned third flop, and that a bank reset of any width flushes the
       buffer.
     - the patched copy's documents against the patched RTL
   * - 49
     - Releases 1.3 to 1.3.3 set the aligned state from the four flags read in
       the cycle after a ``DELAY`` change, which were addressed with the old
       delays. Where these are a pattern's training flags (``W = S-5``), the
       training words leave valid and, with a ``DELAY`` lowered, every word
       after them, misaligned, with ``STATUS.aligned`` 1 and no pattern
       read with the new delays.
     - serious
     - Release 1.3.4 lays the top out again (row 52). The set term of the
       aligned state is masked in the cycle after ``delay_changed``, by a
       flop on the free ``core_clk``.
     - ``+test=realign``: ``make realign`` fails on release 1.3.3,
       ``make realign-eco4`` passes, and the settling copy of ``make
       realign-demo`` fails the write rules alone (``runs/realign.rst``)
   * - 50
     - A bank reset clears the aligned state only while it lasts. The
       training flags that the bank wrote beside its SRAM before the reset
       stay, and when they reach the lead read with the other banks' the
       banks are aligned again, after a restart that can move the bank by a
       cycle.
     - serious
     - While a bank's reset holds in the top, its training flags beside the
       SRAM are cleared, so none written before the reset is read after it.
     - the reset trials of ``+test=realign`` from ``R+1`` to ``R+46`` on
       every bank, and its fresh trials, in which a pattern whose late bank
       is reset before its training word must align; the reset and every
       copies of ``make realign-demo``
   * - 51
     - The first form of the fix cleared the flags at the end of the first
       cycle in which the top sees the reset (``F+2``). A pattern whose flags
       the lead read addresses in that cycle still sets the output valid for
       one word, read in ``F+7``, which the interface's Resets row rules out.
     - moderate
     - A bank's flags read as zero at the lead read while its reset holds
       in the top, beside the clear.
     - the four reset trials at ``R+45``, which the lead copy of ``make
       realign-demo`` fails by one word each
   * - 52
     - Clearing 512 training flags on a bank reset changes the next-state
       logic of every flag flop, which the top's spare cells cannot carry in
       a metal-only change. A new run of the top moves the pins that the pin
       placer puts by the netlist: 73 configuration, scan and reset pins
       changed in the first run.
     - moderate
     - Release 1.3.4 is a new run of the top's frozen flow from the patched
       RTL, over release 1.3.3's partition, with every signal pin drawn as
       release 1.3's top has it (``flow/keep_pins.tcl``).
     - ``frozen`` of ``signoff/cpnc_eco4.toml``, which keeps ports, pins,
       pin order and outline, and its ``run_moves_a_pin`` fault
   * - 53
     - The interface's ``DELAY``-write row gave the exception of row 49 as
       the design's behaviour, and the data path's alignment rule did not
       say which training words may set the state.
     - minor
     - ``eco/deskew_doc.patch`` drops the exception and states the rule:
       training words written after the latest reset of their bank and read
       with the ``DELAY`` values in force.
     - the patched copy's documents against ``+test=realign``
