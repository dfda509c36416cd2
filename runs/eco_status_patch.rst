STATUS activity fields of release 1.3.1
=======================================

Release 1.3.1 lets the line card's power manager read from the configuration
port whether the channel is lit and which banks carry traffic. ``STATUS``
gains bit 13 ``lit``, the enable of the root clock gates, and bits 17:14
``active``, the clock root's ``act_seen`` register, which holds each
partition's activity report as the top receives it. The change is an ECO, so
the frozen RTL, testbench, model and interface document stay as they are and
the change is kept as patches in ``eco/``, which ``make eco-patch`` applies to
a copy under ``build/eco/src`` (``eco/README.rst``). The runs below were made
on commit ``84de0b1``.

The RTL patch adds two output ports to ``cpnc_clock_root``, routes them
through ``cpnc`` and ``cpnc_config`` to ``cpnc_register_file``, widens the
``STATUS`` snapshot by five flops and extends the read mux to bits 17:13. No
other logic changes and no name changes elsewhere.

Latency
-------

Derived from the RTL, a valid word taken at a ``bank_clkb`` edge keeps the
capture unit's activity flop up until the second bank edge after it. The
first synchronizer stage samples that flop at the next core edge, and
``act_seen`` takes the second stage's value two edges after the sample. A
report that rises at time ``t`` is therefore first seen in the cycle that
starts at the first core edge after ``t + 2`` cycles, which lies more than 2
and at most 3 cycles after ``t``. With the bank clock at the core clock's
frequency the report falls 2 cycles after the last word, so ``active`` falls
more than 4 and at most 5 cycles after it. The hold count is loaded with 128
in every cycle that sees ``act_seen`` set and counts down from the cycle
after the last one, so ``lit`` falls 129 cycles after ``active``'s last cycle,
more than 132 and at most 133 cycles after the last valid word. The bound is
met exactly only where a bank edge and a core edge coincide, in which case the
simulator samples the old value.

Around a core reset the RTL gives the following, which the model's cycle
model reproduces. ``act_seen`` and the hold count are cleared from the third
core edge after ``core_rst_n`` falls. The gates are open from the second edge
after it falls to the fourth edge after it rises, closed in the cycle that
follows whatever the traffic, and from the fifth edge on both fields follow
the reports again. No read is answered before that edge, so a read sees only
the live values.

The ``status`` run with the activity monitor of ``eco/`` bound into the top
measured every change from the bank edge of the word that caused it. Each of
the four runs of ``make eco-bench`` takes four phase sets, each 0.29 of a
period on from the last, so the 16 sets below put each bank at 16 phases
spread over the period. Bank clock drift is off in these runs.

.. list-table:: Phase sets of the status runs (ps, banks 0 to 3)
   :header-rows: 1

   * - run
     - set 0
     - set 1
     - set 2
     - set 3
   * - 1
     - 0, 310, 555, 777
     - 258, 568, 813, 146
     - 516, 826, 182, 404
     - 773, 194, 439, 661
   * - 2
     - 111, 444, 666, 888
     - 369, 702, 35, 257
     - 627, 71, 293, 515
     - 884, 328, 550, 772
   * - 3
     - 222, 600, 50, 700
     - 480, 858, 308, 69
     - 738, 227, 566, 327
     - 106, 484, 823, 584
   * - 4
     - 400, 150, 820, 30
     - 658, 408, 189, 288
     - 27, 666, 447, 546
     - 284, 34, 704, 803

.. list-table:: Latency from the bank edge that takes the word, core cycles
   :header-rows: 1

   * - change
     - derived
     - measured, lowest
     - measured, highest
     - changes
   * - ``active[b]`` rises after a bank's first word
     - more than 2, at most 3
     - 2.0002
     - 3.0003
     - 1,920
   * - ``lit`` rises after the channel's first word
     - more than 2, at most 3
     - 2.0002
     - 3.0003
     - 672
   * - ``active[b]`` falls after a bank's last word
     - more than 4, at most 5
     - 4.0005
     - 5.0006
     - 1,536
   * - ``lit`` falls after the channel's last word
     - more than 132, at most 133
     - 132.0002
     - 133.0004
     - 576

The simulator rounds every edge to 1 ps, which is 0.0011 of a cycle, so the
measured figures agree with the derived ranges. Every bank's changes lie
within the same ranges. The monitor left out 169 changes in each run that fall
within ten cycles of a core reset's release or follow a word taken before it.
These are the reset's own changes, which the interface gives separately, and
the bench checks them in the reads after each core reset.

Bench runs
----------

The patched bench checks ``lit`` and ``active`` in every read that covers
``STATUS``: 1 where the interface's ranges fix the value at 1, 0 where they fix
it at 0, and either value inside a range. The ``status`` run steps its reads a
cycle at a time across each range, for a dark channel waking, each bank lit
alone, the gates closing after the last word, a reset of each bank in
mid-traffic, and a core reset with traffic going on and with traffic that
stops inside it.

.. list-table:: ``make eco-bench`` on the patched copy, four-state simulator
   :header-rows: 1

   * - run
     - result
     - ``STATUS`` reads checked
   * - the twelve runs of ``designs/cpnc_eco.json`` but ``dark``
     - pass
     - 1 to 37 each
   * - ``+test=dark``, which goes on with the ``status`` run
     - pass
     - 627
   * - ``+test=status`` at the four phase sets above, with the monitor
     - pass
     - 624 each

.. list-table:: Reads of the four status runs by field
   :header-rows: 1

   * - field
     - fixed at 0
     - fixed at 1
     - inside a range, read 0
     - inside a range, read 1
   * - ``lit``
     - 557
     - 2,339
     - 122
     - 102
   * - ``active[0]``
     - 1,877
     - 1,118
     - 62
     - 63
   * - ``active[1]``
     - 1,880
     - 1,120
     - 60
     - 60
   * - ``active[2]``
     - 1,880
     - 1,120
     - 60
     - 60
   * - ``active[3]``
     - 1,877
     - 1,117
     - 63
     - 63

The ``resets`` run now expects ``lit`` and every ``active`` bit set in the
first read after its core reset, because the traffic goes on through the
reset, and it passed. After a core reset that stops the traffic, the status
run read ``lit`` clear in the first read, 15 cycles after the report fell,
where the hold would otherwise have kept it set.

The twelve runs of ``designs/cpnc_eco.json`` were also built in the
simulator's Verilator mode, as sign-off builds them, and all passed in 19.3 s
together, of which the ``dark`` run took 2.6 s.

``make eco-bench-demo`` runs the status runs with the bench's hold set to 118
cycles, which moves the range in which ``lit`` may fall ten cycles early.
Every run failed on the ``STATUS`` check, each with 20 errors, the first of
them at the first read that waits for the gates to close:

.. code-block:: none

   cycle 850: STATUS 00002000: lit 1, active 0000 in the cycle from 752.898 ns, expected lit 0, active 0000

A run of the patched bench on the frozen RTL, made by hand, also failed at
once, reading ``lit`` and ``active`` clear where they are fixed at 1.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-model``: the model's tests, with the rule held against the
       cycle model at 30 random sets of phases and traffic, the latency
       ranges at 64 phases, and the core reset cases; the committed cases
       generated again unchanged
     - 174 pass in 62 s
   * - ``make eco-unit``: configuration unit testbench with the new inputs
       held low, clock root testbench unchanged
     - both pass
   * - ``make eco-fourstate``: no control output unknown after reset, dark
       then lit
     - pass
   * - synthesis of the patched top against the frozen top
     - every register of the frozen top is kept under its name, and
       ``status_snapshot[14:10]`` is added: 3,135 registers against 3,130,
       14,289 cells against 14,260, 3,114.4 um2 against 3,113.1 um2

The synthesis estimate of the worst slack moved from -28.0 ps to -38.8 ps
before any repair. Both worst paths lie in the interpolator, which the patch
does not touch, so the move comes from synthesis's own choices and not from
the new logic.

Not run
-------

Sign-off was not run on the patched design, because the ECO's sign-off
configuration is still to be written; its coverage, mutants and gate-level
runs are therefore unchecked. Equivalence of a patched netlist, the ECO
script on the routed database, the four-state check on netlists, the phase
sweep, the latency drift runs and the unit mutants were not run on the copy.
The configuration unit testbench holds ``lit`` and ``active`` low, so only
the top testbench checks the new read mux bits.
