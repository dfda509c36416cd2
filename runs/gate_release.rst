Root gates at the release of a core reset
=========================================

The clock root opens its five gates with ``|act_seen | (hold_count != 0) |
!rst_n``. In releases 1.3 and 1.3.1 the reset term drops at the fourth
``core_clk`` edge after ``core_rst_n`` rises, while ``act_seen`` takes its last
clear at that same edge, so the enable is 0 until the fifth edge even on a
running channel. Release 1.3.2 lets ``act_seen`` leave reset with
``bank_rst_n``, one edge earlier, and sets ``hold_count`` to its full count
while ``rst_n`` is low. ``eco/cpnc_gate_release_tb.sv`` measures the gates and
the data across such a release on the top ``cpnc``. The first 16 trials were
run on commit ``e3ac567`` with the first change alone, and the gap trials of
the last section on ``0f51c6f`` with both.

Method
------

Each trial plays the ``resets`` case on all four banks from its first line,
asserts ``core_rst_n`` 0.37 of a period after a rising edge while the traffic
runs, and releases it on a falling edge ten cycles later. The first training
word follows about 60 to 218 cycles after the release, and each bank stops at its
third training word, so 2,800 words follow the training. Between trials the
channel stays dark for 160 cycles, which closes the gates, and the bank clocks
move to the next trial's phases. The release lies on the core clock's falling
edge, so over the 16 trials each bank clock meets it at 16 phases, 55 or 56 ps
apart. Bank clock drift is off. Cycles are counted from the release, ``r1``
being the first rising edge after it.

Trial ``t`` puts bank ``b`` at ``((3t + 2b) mod 8) * 111 + 17`` ps for ``t``
below 8 and at ``((5t + 2b + 1) mod 8) * 111 + 72`` ps from 8 on, and starts
the traffic 14, 40, 85 or 140 cycles before the release. The bench
prints one line per trial with its phases, the missing gate edges, the first
word, both latencies, the words seen and the ``STATUS`` reads. Its rules are
these:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - rule
     - what it holds
   * - ``edge``
     - each of the five gate cells (``u_gate_bank0`` to ``u_gate_bank3``
       and ``u_gate_top``) passes exactly one rising edge in every cycle from
       the release until the last bank has played its last word
   * - ``word``
     - every valid word after the release equals the case's next word, from
       its first word on. The last sample of the last word takes bank 0's next
       entry, which the trial does not play, and is left out.
   * - ``valid``
     - ``eq_valid`` is low in the reset from its seventh edge, high in every
       cycle from the first word to the last and low after it
   * - ``complete``
     - all 2,800 words played come out
   * - ``latency``
     - the latency of the first word after the release, counted as the top
       testbench counts it, equals that of the next training word and is at
       most 24 cycles
   * - ``status``
     - ``STATUS`` is read back to back from the release until 300 cycles after
       the first word and once after the trial. ``slip``, ``skew_error`` and
       the unused bits stay 0, ``aligned`` and ``trained`` are 0 while no bank
       has launched its training word and set once the first word is out, and
       never fall in between
   * - ``known``
     - ``eq_valid``, ``cfg_in_ready`` and ``cfg_out_valid`` are known from
       the fall, and each gate output is 0 at every falling edge

Runs
----

All runs are in the four-state simulator on four threads.

.. list-table::
   :header-rows: 1
   :widths: 30 28 12 30

   * - target
     - design
     - time
     - judgement
   * - ``make gate-release``
     - release 1.3.1's RTL
     - 7 s
     - OPEN, ``edge`` listed in ``signoff/pending``
   * - ``make gate-release-eco2``
     - release 1.3.2's RTL
     - 8 s
     - PASS
   * - ``make gate-release-eco2-netlist`` with ``GATE_RELEASE_NETLIST`` set to
       release 1.3.1's changed top
     - ``cpnc_eco/final.v`` and ``cpnc_bank/final.v`` of release 1.3.1
     - 16 s
     - FAIL on ``edge`` alone, as on its RTL
   * - the same with release 1.3.2's synthesized top
     - ``cpnc_eco2/synth.v``, whose stamp gives the digests of this RTL, and
       ``cpnc_bank/final.v``
     - 13 s
     - PASS
   * - ``make gate-release-demo``
     - release 1.3.2's RTL with ``act_seen`` cleared by ``rst_n``
     - 8 s
     - FAIL on ``edge``, so the target passes

.. list-table:: Failures by rule over the 16 trials
   :header-rows: 1

   * - rule
     - checks
     - 1.3.1 RTL
     - 1.3.2 RTL
     - 1.3.1 netlist
     - 1.3.2 synthesized
     - demo
   * - ``edge``
     - 236,940
     - 80
     - 0
     - 80
     - 0
     - 80
   * - ``word``
     - 44,800
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``valid``
     - 45,040
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``complete``
     - 16
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``latency``
     - 16
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``status``
     - 1,970
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``known``
     - 285,062
     - 0
     - 0
     - 0
     - 0
     - 0

Every trial of every run gave the same figures apart from the missing edges.
The latency was 23 cycles at the release and 23 at the next training word, all
2,800 words came out in order, and ``aligned`` was first read set between 5
cycles before and 2 cycles after the first word.

Release 1.3.1
-------------

In each of the 16 trials all five gates missed edge ``r5`` and no other, at
the RTL and at the netlist alike.

.. list-table:: Trials on release 1.3.1's RTL (phases in ps, banks 0 to 3)
   :header-rows: 1

   * - trial
     - phases
     - traffic before the release
     - missing gate edges
     - first word
     - latency at release, steady
     - STATUS reads
     - failures
   * - 0
     - 17, 239, 461, 683
     - 14
     - r5 at all five
     - r242
     - 23, 23
     - 69
     - edge 5
   * - 1
     - 350, 572, 794, 128
     - 40
     - r5 at all five
     - r215
     - 23, 23
     - 65
     - edge 5
   * - 2
     - 683, 17, 239, 461
     - 85
     - r5 at all five
     - r171
     - 23, 23
     - 60
     - edge 5
   * - 3
     - 128, 350, 572, 794
     - 140
     - r5 at all five
     - r115
     - 23, 23
     - 53
     - edge 5
   * - 4
     - 461, 683, 17, 239
     - 40
     - r5 at all five
     - r215
     - 23, 23
     - 65
     - edge 5
   * - 5
     - 794, 128, 350, 572
     - 85
     - r5 at all five
     - r171
     - 23, 23
     - 60
     - edge 5
   * - 6
     - 239, 461, 683, 17
     - 140
     - r5 at all five
     - r115
     - 23, 23
     - 53
     - edge 5
   * - 7
     - 572, 794, 128, 350
     - 14
     - r5 at all five
     - r241
     - 23, 23
     - 68
     - edge 5
   * - 8
     - 183, 405, 627, 849
     - 85
     - r5 at all five
     - r170
     - 23, 23
     - 60
     - edge 5
   * - 9
     - 738, 72, 294, 516
     - 140
     - r5 at all five
     - r116
     - 23, 23
     - 53
     - edge 5
   * - 10
     - 405, 627, 849, 183
     - 14
     - r5 at all five
     - r241
     - 23, 23
     - 68
     - edge 5
   * - 11
     - 72, 294, 516, 738
     - 40
     - r5 at all five
     - r216
     - 23, 23
     - 65
     - edge 5
   * - 12
     - 627, 849, 183, 405
     - 140
     - r5 at all five
     - r115
     - 23, 23
     - 53
     - edge 5
   * - 13
     - 294, 516, 738, 72
     - 14
     - r5 at all five
     - r241
     - 23, 23
     - 68
     - edge 5
   * - 14
     - 849, 183, 405, 627
     - 40
     - r5 at all five
     - r216
     - 23, 23
     - 65
     - edge 5
   * - 15
     - 516, 738, 72, 294
     - 85
     - r5 at all five
     - r170
     - 23, 23
     - 60
     - edge 5

The bench's line for the first trial:

.. code-block:: none

   trial 0: phases 17 239 461 683 ps, traffic from 14 cycles before the release, reset 10 cycles;
     missing gate edges: bank0 r5 bank1 r5 bank2 r5 bank3 r5 top r5; first word r242,
     latency 23 and 23 steady; 2800 of 2800 words; 69 STATUS reads, aligned from r242; failures: edge 5

The reset synchronizer releases at ``r2``, ``bank_rst_n`` rises at ``r3`` and
``rst_n`` at ``r4``, where ``act_seen`` is cleared for the last time. The
enable is then 0 between ``r4`` and ``r5``, so the gate latches hold 0 and the
gated clocks lack the pulse of ``r5``. At ``r5`` ``act_seen`` takes the
partitions' activity, which the traffic has held high since before the fall,
and the gates pass ``r6`` on.

No word, ``eq_valid``, ``STATUS`` or latency rule failed. The gated logic
left its reset at ``r4`` and had no input to take at ``r5``. A copy of the
bench with a probe on the elastic buffers, not kept, showed every buffer
reading first at ``r7`` in all 16 trials, so the first raw word reaches the
gated logic at ``r8``, three edges after the missing one. Output words
before the next training word are discarded in any case, and that training
word comes about 60 cycles or more after the release. The miss stands in
``signoff/pending`` under ``gate_release``, since the RTL of releases 1.3 and
1.3.1 is frozen and both share this clock root.

Release 1.3.2
-------------

Every rule passed in every trial, on the RTL and on the synthesized top with
the partition's final netlist. No gate missed an edge from the release to the
end of the traffic. The demo copy, the same RTL with ``act_seen`` reset by
``rst_n`` again, missed ``r5`` at all five gates in every trial, as release
1.3.1 does, and the judgement failed on ``edge`` alone.

Gaps around the release
-----------------------

The first change alone still closed the gates for ``r4`` where a bank's
traffic paused around the release. Each partition stretches a valid word's
report over two bank cycles, so two invalid words in a row drop the report for
one bank cycle. When that cycle puts ``act`` low on every bank in ``r3``,
``act_seen`` is 0 at ``r4``, the hold is 0 from the reset, and ``r5`` is lost.
The second change starts the hold at its full count of 128 in reset, which
keeps the gates open through any pause shorter than the hold.

Twelve trials were added to the 16. Nine drop two to four words on every bank,
launched at each bank's edges in core cycles counted from the release, and
three drop two words in every three from the start of the traffic. The gaps end
8 lines before each bank's first training word, because the case's expected
words hold for segments without gaps and take the entry before the training
word from the stream. The output, its latency and ``STATUS`` are therefore
the same as without gaps, and the ``word``, ``valid``, ``status`` and
``latency`` rules stand as they are. A pause launched from ``r(k)`` with ``w``
invalid words keeps every report low from ``r(k + 4)`` to ``r(k + w + 2)``.
The new ``gap`` rule compares the cycles ``r1`` to ``r8`` in which all four
``act`` inputs of the clock root are low with that plan, so a trial cannot
silently miss its timing. The ``edge`` rule counts every edge from the release
to the end of the traffic, through the gaps. The gap trials take the bank clock
phases of trials ``3i + 1 mod 16`` for ``i`` from 0 to 11.

.. list-table:: Gap trials, with the edges missing at every gate
   :header-rows: 1

   * - trial
     - phases (ps)
     - gaps
     - every report low in
     - release 1.3.1
     - hold reset to 0
   * - 16 to 19
     - four sets
     - 2 words from ``r-1``
     - ``r3``
     - ``r5``
     - ``r5``
   * - 20
     - 294, 516, 738, 72
     - 3 words from ``r-2``
     - ``r2``, ``r3``
     - ``r5``
     - ``r5``
   * - 21
     - 17, 239, 461, 683
     - 3 words from ``r-1``
     - ``r3``, ``r4``
     - ``r5``, ``r6``
     - ``r5``, ``r6``
   * - 22
     - 128, 350, 572, 794
     - 4 words from ``r-3``
     - ``r1`` to ``r3``
     - ``r5``
     - ``r5``
   * - 23
     - 239, 461, 683, 17
     - 2 words from ``r-2``
     - ``r2``
     - ``r5``
     - none
   * - 24
     - 738, 72, 294, 516
     - 2 words from ``r0``
     - ``r4``
     - ``r5``, ``r6``
     - none
   * - 25
     - 627, 849, 183, 405
     - one in three, valid from ``r0``
     - ``r2``, ``r5``, ``r8``
     - ``r5``
     - none
   * - 26
     - 516, 738, 72, 294
     - one in three, valid from ``r1``
     - ``r3``, ``r6``
     - ``r5``
     - ``r5``
   * - 27
     - 683, 17, 239, 461
     - one in three, valid from ``r2``
     - ``r1``, ``r4``, ``r7``
     - ``r5``, ``r6``
     - none

Trials 16 to 19 put the bank clocks at 350, 572, 794 and 128 ps, at 461, 683,
17 and 239 ps, at 572, 794, 128 and 350 ps, and at 405, 627, 849 and 183 ps.
Release 1.3.1 also loses ``r6`` wherever every report is low in ``r4``,
because its ``act_seen`` takes that cycle's reports at ``r5``. The copy with
``hold_count`` reset to 0 again fails in exactly the trials whose reports are
all low in ``r3``, and passes the rest. A copy with ``act_seen`` cleared by
``rst_n`` and the full hold in reset, run in the build folder and not kept,
passed every rule in all 28 trials, so the hold alone now keeps the gates open.

.. list-table:: Runs of the 28 trials on ``0f51c6f``
   :header-rows: 1
   :widths: 34 30 10 26

   * - target
     - design
     - time
     - judgement
   * - ``make gate-release``
     - release 1.3.1's RTL
     - 12 s
     - OPEN, ``edge`` listed in ``signoff/pending``
   * - ``make gate-release-eco2``
     - release 1.3.2's RTL
     - 9 s
     - PASS
   * - ``make gate-release-eco2-netlist``
     - ``cpnc_eco2/synth.v``, whose stamp gives the digest of this clock root,
       and ``cpnc_bank/final.v``
     - 15 s
     - PASS
   * - the same with release 1.3.2's routed top
     - ``cpnc_eco2/final.v`` and ``cpnc_bank/final.v``
     - 17 s
     - PASS
   * - the same with release 1.3.1's netlists
     - ``cpnc_eco/final.v`` and ``cpnc_bank/final.v``
     - 15 s
     - FAIL on ``edge`` alone, as on its RTL
   * - ``make gate-release-demo-hold``
     - release 1.3.2's RTL with ``hold_count`` cleared by ``rst_n``
     - 14 s
     - FAIL on ``edge`` in trials 16 to 22 and 26, so the target passes
   * - ``make gate-release-demo``
     - release 1.3.2's RTL with ``act_seen`` and ``hold_count`` cleared by
       ``rst_n``
     - 9 s
     - FAIL on ``edge`` in every trial, so the target passes

.. list-table:: Failures by rule over the 28 trials
   :header-rows: 1

   * - rule
     - checks
     - 1.3.1 RTL
     - 1.3.2 RTL
     - 1.3.1 netlist
     - 1.3.2 synthesized
     - hold reset to 0
     - both reset
   * - ``edge``
     - 414,640
     - 155
     - 0
     - 155
     - 0
     - 45
     - 155
   * - ``word``
     - 78,400
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``valid``
     - 78,820
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``complete``
     - 28
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``latency``
     - 28
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``status``
     - 3,446
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``known``
     - 498,852
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``gap``
     - 224
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The netlists, the routed top included, gave the same missing edges and the
same low reports as the RTL in every trial. The first version of the gap trials read the core cycle 100 ps
after the bank edge, when the word is driven, so a bank at 794 or 849 ps took
its pause a cycle late. The ``gap`` rule failed 7 times in 224 checks on
release 1.3.2's RTL until the launch cycle was taken at the edge itself.

One line of the bench on release 1.3.1:

.. code-block:: none

   trial 21: phases 17 239 461 683 ps, traffic from 85 cycles before the release, reset 10 cycles,
     gaps: 3 invalid words launched from r-1, every act low in: r3 r4; missing gate edges:
     bank0 r5 r6 bank1 r5 r6 bank2 r5 r6 bank3 r5 r6 top r5 r6; first word r171, latency 23 and 23
     steady; 2800 of 2800 words; 60 STATUS reads, aligned from r170; failures: edge 10

Checks of the run
-----------------

``make gate-release-demo`` and ``make gate-release-demo-hold`` show the
``edge`` rule failing on a clock root that closes at the release. A second copy of release 1.3.2's RTL, run in the
build folder and not kept, held the enable low in the cycle 400 edges after
``rst_n`` rises, where words flow. In each of four trials all five gates
missed ``r405`` and the ``word`` rule failed from that point to the next
training word (918 to 1,017 words a trial), each word arriving one cycle
late. A log cut short, a missing log, a lost trial, a simulator status that
does not match the verdict and a row of ``signoff/pending`` whose rule passes
each fail the judgement.

Not run
-------

The routed top of release 1.3.2 was taken from its build folder after a
rebuild, whose synthesis read this clock root, and was not checked against a
digest of its own. No trial pauses the traffic
inside a played segment, since the case has no expected words for one, and every
pause starts between ``r-3`` and ``r0``. The netlist runs are in zero delay,
without the clock tree's arrival times. The ``valid``, ``complete``, ``latency``,
``status`` and ``known`` rules have not been shown to fail on a doctored
design. ``eq_data`` is not checked while ``eq_valid`` is low, because
the netlists start from unknown states. The bench was not built in
Verilator. The bank clocks do not drift, and the trials do not start the
traffic inside the reset.
