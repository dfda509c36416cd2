Mutants of the top
==================

Sign-off's mutant check draws 30 mutants over every module of the RTL and 20
more in control logic, and the testbench must catch 85% and 70% of them. It was
run on the top (``signoff run signoff/cpnc.toml --only mutants -j 8``).

First run
---------

The first run, at commit ``b3617e4``, could not start: with no mutant on, the
``config`` run failed on the RTL as the synthesis reader sees it. The register
file's staged delays were written through an indexed part select
(``staged_delay[stage_address[1:0]*DELAY_BITS +: DELAY_BITS]``), which the
reader lowered to a select with a negative index, and the simulator read it as
zero. Writing the four registers through an explicit per-bank decode
(commit ``e0f7f5c``) is the same logic and simulates alike in both forms. The
testbench's output checks were also moved to the falling edge (commit
``5393bec``), so that the order of processes at the rising edge cannot change
what the checks see.

The second run caught 23 of 30 mutants over all modules (76.7%, fail) and
passed the control mutants. Its survivors showed four weaknesses of the
testbench:

.. list-table::
   :header-rows: 1

   * - fault left undetected
     - cause
     - test added
   * - a stuck bit in bank 3's delayed phase
     - every case used one tone phase, for which that bit never changed
     - each case has its own tone amplitude and phase, and the deskew case's
       tone turns once (commit ``d11da7d``)
   * - a stuck bit in the CORDIC's first step
     - a tone of 40 LSB gave nearly the same ``x`` in every window
     - tone amplitudes from 10 to 100 LSB (commit ``d11da7d``)
   * - the elastic buffer's read side stopping at a fill of one
     - no run drifted a bank clock across a core clock edge
     - ``+test=spread`` slides every bank clock 800 ps behind the core clock
       (commit ``ad748a4``)
   * - bank 3's estimate delay taking the next window's tone values
     - no case gave bank 3 a delay near 63
     - the ``spread`` case gives bank 3 a delay of 61 (commit ``ad748a4``)
   * - training arrivals surviving a core reset
     - no core reset fell inside a training measurement
     - ``+test=retrain`` (commit ``234d71e``)

Third run
---------

At commit ``234d71e`` the check passed: 27 of 30 over all modules (90%) and 17
of 20 in control logic (85%). Six mutants survive. Five cannot change an
output with legal inputs:

- the window exponent and ramp index that a training restart loads: after a
  restart every correction is zero whatever they hold, and the next ramp start
  reloads both;
- bit 3 of the clock gate's hold counter: the gate then closes at 120 instead
  of 128 cycles after the last activity, when nothing valid is in flight;
- the second stage of a bank's core-side reset synchronizer losing its
  asynchronous reset: the reset then reaches the read side one cycle later,
  which the ports cannot tell from a later reset;
- the configuration parser's write check ignoring the op and the range: a
  packet that runs past register 15 always includes that read-only register,
  so no write is committed anyway.

One survivor marked a weakness: the interpolator's ramp limit at a window
exponent of 6 (``min(8j+p, 8N)``) acts only when ``WINDOW`` is lowered in
mid-traffic, so that a ramp is shorter than the window behind it, and the
reference model took one window exponent for a whole case. The model now takes
each window's exponent at its first word and each ramp's at its start, per
bank (commit ``b2f037a``), and ``+test=window`` (commit ``14e009c``) writes
``WINDOW`` to 6 and back to 7 in mid-traffic, so that bank 3 runs a ramp with
``n = 6`` over a window of 128 words.

Fourth run
----------

At commit ``14e009c`` the check caught 28 of 30 over all modules (93.3%, two
more proved equivalent) and 18 of 20 in control logic (90%, one more proved
equivalent), and passed in 352 s. Its draw held the six survivors of the third
run, going by their descriptions. Two of them are now caught, each by
``+test=window`` alone: every other run was repeated with each of the two
mutants on and passed.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
   * - 96, the case match for ``n = 6`` in the ramp's end flag stuck at 0
     - a ramp with ``n = 6`` runs on past its end value
   * - 0, listed above as the window exponent that a restart loads
     - bank 0's exponent is loaded in every cycle except a ramp start, so it
       follows the register instead of holding the value taken at the ramp
       start, which shows only when ``WINDOW`` changes in mid-traffic

The first item of the list above is therefore wrong about the window
exponent. Four survivors remain: the ramp index that a restart loads, bit 3 of
the clock gate's hold counter, the second stage of bank 1's core-side reset
synchronizer and the parser's write check, for the reasons given above.

Partition
---------

The partition draws its own 50 mutants from its modules. Its first run, at
commit ``132d32d``, caught 25 of 30 over all modules (83.3%, fail) and 19 of 20
in control logic. One survivor was a real gap: no run filled an elastic buffer
past six entries, so a slip flag that ignores a full buffer went unseen. The
``resets`` run now drives ``bank_clk2`` a tenth fast for fifty cycles before
that bank's reset and expects its slip bit (commit ``2853ae4``); a copy of the
RTL whose slip flag ignores a fill of six or seven fails that run. The rerun
caught 26 of 30 (86.7%) and 19 of 20, and passed. The survivors left:

- two stuck bits in late CORDIC steps, whose error the remaining steps steer
  out again for the tone amplitudes of the cases, so the final angle is
  unchanged;
- a bit of a constant in the four-tap filter's center coefficient sum, whose
  effect is truncated away for the corrections that the cases reach;
- the first stage of the bank-side reset synchronizer losing its asynchronous
  reset, and the write pointer's reset value, which the read side follows
  while held, so neither shows at the ports.

These are listed as open weaknesses of the testbench: a case with corrections
near the limits of the range on every lane, and tones near full scale, may
reach the first three.
