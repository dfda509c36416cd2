Mutant equivalence proofs
=========================

Sign-off's mutant check on the top leaves mutants 110 and 93 uncaught by the
testbench. The RTL suggests that neither can change an output from reset on.
``make mutant-proofs`` now proves this for each mutant's unit, with
``tests/formal/mutant_proof.py`` and the table
``tests/cases/unit_mutants/equivalent.toml``. The runs below were made on
commit ``72e8af0``.

Each proof is a miter of the unit and its mutated copy. Both copies take the
same inputs, and all outputs of the unit are compared in every cycle, the
first included. The proof assumes only the following, all in the first
cycle. ``rst_n`` is low in that cycle and free afterwards, so a reset may come
at any later cycle. Both copies start from one arbitrary state: all 453
register bits of ``cpnc_config`` and all 1,153 of ``cpnc_interpolator``
(array elements included) start alike in the two copies, and none is left
free. Every other input is free in every cycle, with no protocol assumed on
the configuration stream or on the estimates. Bits that a part select with a
variable offset leaves undefined are free in each copy. A cover run shows
that these assumptions leave a trace of four cycles.

Neither equivalence is inductive by itself, because each rests on states that
cannot be reached. ABC's pdr, given the outputs alone, had not finished on
mutant 110 after 600 s, also after a signal correspondence pass had merged
the copies' registers. The table therefore states each argument as lemmas,
which the proof asserts from the second cycle on, together with every
register alike in both copies but for the mutated index of mutant 93. The
lemmas are proved, never assumed, so a wrong one cannot pass. With them pdr
proved mutant 110 in 401 s and had not finished mutant 93 after 600 s, while
k-induction of depth 2 proves both in under a minute. Both engines run side
by side and sby takes the first verdict.

.. list-table::
   :header-rows: 1
   :widths: 16 48 14 8 14

   * - mutant
     - argument, as lemmas
     - engine
     - time
     - verdict
   * - 110, ``cpnc_config_parser.sv:140``, ``write_good`` without
       ``op == OP_WRITE && !range_bad``
     - In ``PAYLOAD`` the operation is a write and ``index`` is ``address``
       plus the words taken. In ``CHECK`` a write's ``index`` is ``address +
       length``. A write from an address below 16 whose ``index`` has reached
       16 has staged register 15 and is read-only. Nothing is written from an
       address of 16 or more, nor in ``CHECK`` of a read or a bad operation.
     - k-induction
     - 16 s
     - equivalent (PASS)
   * - 93, ``cpnc_interpolator.sv:194``, bank 3's index reset or restarted to
       16
     - Where the two copies' index of bank 3 differ, its ``step``,
       ``step3``, ``step5`` and ``step7`` are zero, so the ramp stands still
       and every lane's offset is zero until a ramp start loads both again.
     - k-induction
     - 52 s
     - equivalent (PASS)

The two proofs took 81 s together with ``make mutant-proofs``, one after the
other on up to three cores, and 46 to 53 s in earlier runs of the same
proofs, so the target runs in CI next to the unit mutants.

The bad input
-------------

``tests/cases/unit_mutants/not_equivalent.toml`` claims two mutants
equivalent that do change an output. ``make mutant-proofs-demo`` passes only
when the script refuses both with a counterexample and exits 1, which it
did in 105 s.

.. list-table::
   :header-rows: 1
   :widths: 40 16 8 36

   * - mutant
     - engine
     - time
     - first difference
   * - ``write_good`` without ``!read_only``
     - bmc3
     - 57 s
     - cycle 6, ``delay``
   * - bank 3's ramp restarted at 1024
     - bmc3
     - 36 s
     - cycle 2, ``cor_data``

The configuration unit's counterexample writes registers 3 and 4 in one
packet. ``STATUS`` is read-only, yet the mutant commits ``DELAY0``:

.. code-block:: none

   cycle 0: rst_n=0 cfg_in_data=0xa5830224 cfg_in_valid=1 ...
   cycle 2: rst_n=1 cfg_in_data=0x26e0439 cfg_in_valid=1 ...
   cycle 3: rst_n=1 cfg_in_data=0xc cfg_in_valid=1 ...
   cycle 4: rst_n=1 cfg_in_data=0xf7aa043f cfg_in_valid=1 ...
   cycle 6: rst_n=0 ...
     delay: reference 0xc80e84, mutant 0xc80e8c

The header is offered in the reset cycle, while ``cfg_in_ready`` still
shows the start state, and the parser takes it in the next cycle. A reset of
two cycles or more, as the top's synchronizer gives, drops such a word, but
any packet after the reset that covers a read-only and a writable register
shows the same fault.

pdr alone found the configuration unit's counterexample in 321 s and 547 s
in two runs and had not found it after 1,200 s in a third, because the trace
has to send a correct CRC word. The script therefore searches with bmc3 to a
depth of 12 before the proof of an entry that has no lemmas. With a false
lemma added to mutant 93, k-induction's base case broke the lemma in cycle 1
with the outputs equal, and the script reported the proof as undecided
(exit 2).

Not checked
-----------

The proofs read the RTL of each unit alone, with the reader of the open
tools. Mutant 93 is modelled as the RTL edit limited to ``b == 3``, and
mutant 110 as the AND stuck at 1 in ``write_good`` alone. Sign-off draws its
mutants in synthesized logic, where that AND could be shared with other
logic, and no such reading was proved. The proofs assume two-state values
and a reset of one cycle, where the top holds the core reset for longer. The
equivalence checker (``tools/README.rst``), in its mode that compares from
reset, proved a synthesized netlist of mutant 110 equal to the RTL within a
minute. It left mutant 93 and the bad configuration mutant undecided after
560 s each, so these proofs are run with the open tools.
