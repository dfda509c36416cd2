Configuration word at a core reset, release 1.3.2
=================================================

Release 1.3.2 takes ``cfg_in_ready`` low with the partitions' copy of the
core reset, a cycle ahead of the configuration unit's reset, and so mends the
one rule of the reset-word testbench that the RTL of release 1.3 misses
(``runs/reset_word.rst``). The figures below were taken on commit
``f5bbe20`` in the four-state simulator, with the testbench of the copy under
``build/eco2/src``. ``make reset-word-eco2`` judges the run without the
allowance of ``signoff/pending``, so every rule must pass at all 192 trials.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - run
     - design
     - time of the target
   * - ``make reset-word-eco2``
     - RTL with the patches of releases 1.3.1 and 1.3.2
     - 2 to 2.5 s
   * - ``make reset-word-eco2-netlist``, 1.3.1
     - release 1.3.1's routed top netlist (SHA-256 ``cbc7bc56``) beside the
       partition's (``e76edb66``), from X
     - 4.6 to 4.9 s
   * - ``make reset-word-eco2-netlist``, 1.3.2
     - a netlist of the changed top from ``make eco-reset`` (``81681570``),
       not yet signed off, beside the same partition
     - about 5 s
   * - ``make reset-word-eco2-demo``
     - the patched RTL with the frozen parser's ready line
     - about 2 s

The netlist runs read the ASAP7 cell models, with copies under the LVT and
SLVT names, and the SRAM model ``rtl/macro/fakeregfile_128x64.sv``. The
testbench is compiled with ``RESET_WORD_NETLIST`` defined and takes the
unit's reset as the inverted output of ``u_clock_root.rst_n$_DFF_P_``. The
netlist path is the make variable ``RESET_WORD_ECO2_NETLIST`` (the partition's
``RESET_WORD_ECO2_PARTITION``). Of a netlist target's time, the simulation
itself takes 3 to 4 s.

Outcome
-------

Failures against checks of each rule:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - rule
     - 1.3.2 RTL
     - 1.3.1 netlist
     - 1.3.2 netlist
   * - ``pipeline``
     - 0 of 9431
     - 0 of 9295
     - 0 of 9431
   * - ``ready_in_reset``
     - 0 of 2556
     - 167 of 2556
     - 0 of 2556
   * - ``ready``
     - 0 of 6875
     - 0 of 6739
     - 0 of 6875
   * - ``out_valid``
     - 0 of 9431
     - 0 of 9295
     - 0 of 9431
   * - ``response``
     - 0 of 1001
     - 0 of 957
     - 0 of 1001
   * - ``release_word``
     - 0 of 75
     - 0 of 75
     - 0 of 75
   * - ``known``
     - 0 of 9431
     - 0 of 9295
     - 0 of 9431
   * - ``idle``
     - 0 of 576
     - 0 of 576
     - 0 of 576
   * - judgement
     - PASS
     - FAIL (``ready_in_reset``)
     - PASS

Release 1.3.1's netlist gives exactly the counts of the frozen RTL under
``make reset-word``, as its RTL has the frozen parser, so the netlist run
follows the RTL's cycles at every trial. On the patched RTL a word offered in
cycle 2 after the fall is no longer accepted and dropped. It waits and is
accepted in cycle 5 after the rise, which the interface asks. The trials
differ from the frozen RTL's in 56 of 192 lines of ``trials.txt``, for
example:

.. code-block:: none

   frozen:  ID read, header word 0 in cycle 2, fall at 0.02, rise at 0.50: accepted in cycles 2 r5;
            responses 0 whole, 0 cut after 0 words, 0 lost
   1.3.2:   ID read, header word 0 in cycle 2, fall at 0.02, rise at 0.50: accepted in cycles r5 r6;
            responses 1 whole, 0 cut after 0 words, 0 lost

Those accepted words account for the larger counts of ``ready`` (136 more
checks) and ``response`` (44 more).

Checks of the run
-----------------

``make reset-word-eco2-demo`` puts the frozen line
``in_ready <= state_next == HUNT || state_next == PAYLOAD || state_next == CHECK;``
back into a copy of the patched parser. The judgement then fails on
``ready_in_reset`` with 167 failures in 2556 checks, the frozen figure, and
the target passes. The netlist probe was checked once by hand with its
inversion left out: ``pipeline`` then failed in all 9295 checks. The netlist
target fails when either netlist is missing, so it fails in a build that has
not run the metal-only change.

``make reset-word`` on the frozen RTL still ends OPEN, with 167 failures of
``ready_in_reset`` listed in ``signoff/pending``.

Other checks of release 1.3.2
-----------------------------

The RTL patch now also loads the clock root's hold with its full count while
``rst_n`` is low, so the gates stay open for 128 cycles from the fourth edge
after every release. The figures below were taken after the model, testbench
and document patches followed it. ``make eco2-checks`` passed in 67 s. The
core reset monitor (``eco/cpnc_reset_monitor.sv``), bound into every run of
``eco2-bench``, holds ``lit`` and ``active`` to the interface's table across
each core reset, ``lit`` at 1 from the fourth to the 131st edge after the rise,
and ``lit`` equal to the OR of ``active`` at the 132nd where no ``active`` bit
was set in between. Each check was also run once on release 1.3.1's logic,
where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - check
     - release 1.3.2
     - on release 1.3.1's logic
   * - ``eco2-bench``
     - 16 of 16 runs pass; the monitor made 278 checks in the ``resets`` run,
       7280 in each ``status`` run and 7570 in the ``dark`` run, with no
       failure, and saw the hold run out on a dark channel 24 and 25 times
     - 0 of 16 runs pass: the monitor fails every run at the power-up
       release (``lit`` 0 inside the hold), the bench fails the ``dark`` run's
       read after its core reset and 44 reads after a core reset that stopped
       the traffic
   * - ``eco2-unit``
     - both pass; 3 resets checked against ``early_rst_n``, 129 gated edges
       after a release on a dark channel, 33 through a core reset with ``act``
       held and 33 with ``act`` low in cycles 3 and 4 after the release
     - with the frozen ready line, ``cfg_in_ready`` high in 2 of the 3
       resets; the frozen clock root passes 1, 32 and 31 edges
   * - ``eco2-model``
     - 176 tests pass, the committed cases generated identically
     - the cycle model of 1.3.1 fails the 64 latency tests, which now hold
       the power-up hold, and the three core reset tests
   * - ``eco2-bench-demo``
     - all 4 status runs fail on an activity check, as they must, among them
       the read after the hold that follows a core reset
     -
   * - ``eco2-fourstate``
     - PASS, no control output unknown after the reset
     -

The reads that expect the channel dark once the hold has run out pass on
release 1.3.1's logic, which is dark earlier. They fail in
``eco2-bench-demo``, whose hold is ten cycles short of the design's.

Not checked
-----------

The netlist runs are zero-delay. The 1.3.2 netlist is not the signed-off
layout, so its row is to be run again on the final one. That netlist was
synthesized before the hold was loaded in the reset, and no netlist of the
present RTL patch has been run. The banks are dark and
``cfg_out_ready`` stays high, as in ``runs/reset_word.rst``.
