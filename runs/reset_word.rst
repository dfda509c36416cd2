Configuration word at a core reset
==================================

The equivalence proof of the configuration unit showed that with a reset of
one cycle the parser takes a word offered in the reset cycle
(``runs/mutant_proofs.rst``). No top-level run had offered a word in the
cycles around a core reset, and the interface said only that words accepted
shortly before ``cfg_in_ready`` falls are lost. The interface now gives the
ports' cycles across a core reset (``doc/interface.rst``, Configuration
packets, Core reset), read from the RTL's reset pipeline, with one
requirement added from the specification: no word may be accepted while the
configuration unit is in reset.

``make reset-word`` ran ``tb/cpnc_reset_word_tb.sv`` on the RTL of commit
``25b8ca1``, which is that of ``d1600df``, in the four-state simulator. It took
about a second. Its 192 trials put a header, payload or CRC word in each cycle
around the fall and the rise of ``core_rst_n``, at five points of the
``core_clk`` cycle (``tb/README.rst``).

Outcome
-------

Each trial gave the same outcome at all five points of the cycle, and the
pulses shorter than a cycle gave that of a long reset. Cycles are counted
from the one in which ``core_rst_n`` falls (``r`` from the one in which it
rises).

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - word
     - accepted in cycles
     - outcome
   * - ``ID`` read, header in cycle -5
     - -5, -4
     - whole response
   * - header in cycle -4 or -3
     - -4 to -2
     - response cut after 2 or 1 words
   * - header in cycle -2 to 0
     - -2 to 1
     - no response word
   * - header in cycle 1
     - 1, 2
     - no response word
   * - header in cycle 2
     - 2, then the CRC word in r5
     - header dropped, the CRC word dropped as a stray word
   * - header in cycle 3
     - r5, r6
     - whole response
   * - ``WINDOW`` write, payload or CRC word in cycle 0 to 3
     - up to 2, the rest from r5
     - no response, ``WINDOW`` reads 6
   * - ``WINDOW`` write whose payload is a read header, payload in cycle 3
       or offered after the release
     - header in 0 or 2, payload r5, CRC r6
     - the payload starts a read and the write's CRC word ends it, answered
       with ``BAD_CRC``
   * - any word offered in cycle 0, 1, 4 or 5 after the rise
     - r5
     - taken as the first word after the reset
   * - any word offered in cycle 6 after the rise
     - r6
     - taken as the first word after the reset

Seven of the eight rules pass in every check. ``cfg_in_ready`` and
``cfg_out_valid`` follow the model in each cycle, the unit's reset input is
low from cycle 2 after the fall to cycle 3 after the rise, and no word
accepted before the reset reached the unit came back after it.

.. code-block:: none

   reset word: rule pipeline: 0 failures in 9295 checks: pass
   reset word: rule ready_in_reset: 167 failures in 2556 checks: listed miss (signoff/pending)
   reset word: rule ready: 0 failures in 6739 checks: pass
   reset word: rule out_valid: 0 failures in 9295 checks: pass
   reset word: rule response: 0 failures in 957 checks: pass
   reset word: rule release_word: 0 failures in 75 checks: pass
   reset word: rule known: 0 failures in 9295 checks: pass
   reset word: rule idle: 0 failures in 576 checks: pass
   reset word: OPEN, every failure is listed in signoff/pending (ready_in_reset)

Miss
----

The RTL breaks the rule in one cycle. ``cfg_in_ready`` is still high in
cycle 2 after the fall, in which the unit's reset is asserted, so a word
offered there is accepted and then dropped by the reset. This happens in
every trial in which the parser is ready in that cycle, 167 of 192:

.. code-block:: none

   cycle 324, ID read, header word 0 in cycle 1, fall at 0.02, rise at 0.50: ready_in_reset:
     cfg_in_ready high in cycle 2 after core_rst_n fell, while the configuration unit is in reset,
     and word 2f5e7b26 is accepted

``cfg_in_ready`` is the parser's ready flop since the ports were registered
(``runs/config_ports.rst``), and that flop takes the synchronous reset at the
edge that ends cycle 2, one edge after the unit's reset input falls. The word
is not taken at the top, unlike in the unit's one-cycle reset, because the
reset holds the input buffer's skid entry for at least two cycles. The
master still sees it accepted. The RTL is frozen, so the miss stands in
``signoff/pending`` under ``reset_word``. A copy of the RTL with
``cfg_in_ready`` also gated by the unit's reset, built and run outside the
repository, passes every rule, and there the word of cycle 2 waits and is
accepted in cycle 5 after the rise.

Checks of the run
-----------------

``make reset-word-demo`` runs the bench with ``+model_kept``, a model that
keeps the words accepted before the reset reaches the unit. The judgement
then fails on ``response`` (364 failures), first where an ``ID`` read's
header and CRC word meet cycles 1 and 2, and the target passes. A log cut
short, a missing log, a simulator status that does not match the verdict and
a row of ``signoff/pending`` whose rule passes each fail the judgement.

Not checked
-----------

The run is on the RTL in zero-delay simulation, where the point of the cycle
at which ``core_rst_n`` changes cannot move the counts. An edge inside the
setup and hold window of the first flop that samples it can take effect a
cycle later in silicon, which the interface states and no run shows. The
netlists were not run. ``cfg_out_ready`` stays high, so a response held at
the output through a reset is left to the top testbench's ``cfgstream`` run.
The banks are dark.
