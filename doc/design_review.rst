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
     - Each estimate is delayed by its bank's ``D_b`` from the SRAM's write
       pointer and switched with the SRAM read.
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
       a change takes effect on the read and the estimate delay in the next
       cycle.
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
