Partition mutants 12 and 18 of release 1.2
==========================================

Sign-off's mutant check on commit ``63c055e`` left two partition mutants that
the top-level testbench does not catch, one in the estimator's CORDIC and one
in the corrector's four-tap lane. Both were tried against their unit
testbenches with ``tests/unit/mutants.py``, in the Verilator mode and in four
states, and neither testbench caught them. Neither mutant can change an output
under any input, and property checks in ``tests/cases/unit_formal/`` now prove
this. The runs below were made on commit ``79670b5``, whose RTL is that of
``63c055e``.

Partition 12 names ``y_step[29]`` of ``g_pair[2]``. Yosys keeps the stage's
three 16-bit entries (steps 5 to 7) as one 48-bit net, so bit 29 is bit 13 of
the middle entry, ``y_step[6]``, and the adder is that of step 6. Its B pin
takes ``y_step[6] >>> 6`` cut to 10 bits, whose bit 7 is again
``y_step[6][13]``. On the branch where ``y`` is not negative, that bit is set
only from 8192 on. The CORDIC's inputs lie within -8160 to 8160, because a
window adds at most 510 per word and the shift leaves 16 times that. From that
range ``y`` is at most 574 before step 6, as an exhaustive run of the
specification's first six steps over every input pair shows. A monitor bound
into the unmutated estimator testbench read 8160 at the inputs and 309 at
step 6.

Partition 18 was read from the partition elaborated with sign-off's reader
passes. Line 148 gives two adders, and only the last has a 23-bit B pin. That
pin carries ``3 * v_wide`` shifted by 10, with ten constant zero bits below, so
the mutant adds 2 to ``plus_sum``. ``hp`` takes bits 22 to 13 of the sum, so the
2 reaches it only where the low 13 bits are 8190 or 8191. Over all 1,024
corrections they reach at most 8186, at a correction of -186, and the
corrector testbench, which holds every correction, reads the same 8186. The
readings ``4096 -> 4098`` and ``3072 -> 3074`` add ``2 * sq_wide`` and
``2 * v_wide`` instead. They are not this mutant, but both change ``hp``, and
the corrector testbench catches them (``out_data`` at cycles 193 and 75).

.. list-table::
   :header-rows: 1
   :widths: 10 24 26 28 12

   * - mutant
     - reading
     - why the testbench missed it
     - what covers it now
     - run time
   * - 12
     - bit 13 of ``y_step[6]`` stuck at 0 in the adder of step 6 where ``y``
       is not negative
     - ``y`` is at most 574 at step 6 from any input, so the bit is never set
       there
     - ``estimator.sby`` proves the input range, ``cordic.sby`` proves the
       bit clear from that range
     - 11 s and 2 s
   * - 18
     - 2 added to ``plus_sum`` through bit 1 of the constant low bits of
       ``3072 * v_wide``
     - the sum's low 13 bits are at most 8186, so the 2 never carries into
       ``hp``
     - ``corrector.sby`` proves bits 12 to 1 never all set
     - 1 s

``make unit-formal`` ran all six tasks in 12 s on three jobs. Each proof was
passed by sby's induction, and each control failed as it must. A trial of the
CORDIC's proof at bit 10 passed too, as the bound of 574 requires. The CORDIC's
control finds ``y`` = 512 at step 6 from inputs of 6759 and 8143, the
estimator's finds 8160 from 16 full-scale words at a window exponent of 4, and
the corrector's finds the carry at -186. ``make unit-formal-demo`` entered the
CORDIC's control as a proof, and the script failed with exit 1. A limit of
1 s, an induction depth of 1 (sby's UNKNOWN) and a ``PATH`` without sby each
ended the script as broken (exit 2).

``python3 tests/unit/mutants.py`` caught all nine entries of the table in both
modes in 10 s. The table is unchanged, because neither mutant has a test to
name. With the expected text of partition 109 changed to one that no rule
prints, the same run reported that entry as not caught and exited 1.

The proofs assume a core reset in the first cycle, and the state after it
includes sign-off's start of zeros. They hold for the units alone and so in
every instance. They name the CORDIC's and the lane's internal signals and take
``TAPS`` from the package, so a change there stops them as broken until they
follow. Sign-off's mutant check was not run again.
