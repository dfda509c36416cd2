Data path
=========

This chapter defines the arithmetic of every unit exactly. The reference model
(``model/cpnc_model.py``) implements it, and the RTL must match it bit for bit
on every valid output word.

Notation
--------

Samples are 8-bit two's complement. ``>>>`` is an arithmetic right shift
(floor division by a power of two). ``sat8(v)`` clamps ``v`` to -128 .. 127,
``sat10(v)`` clamps to -512 .. 511. ``wrap16(v)`` is ``v`` modulo 2^16 read as a
signed 16-bit value. Overall sample ``k`` comes from bank ``k mod 4``. In core
cycle ``c`` and lane ``p`` (0 to 7) bank ``b`` holds overall sample
``k = 32c + 4p + b``. The word of bank ``b`` in cycle ``c`` is ``W[b][c]``, and
``W[b][c][p]`` is its lane ``p`` (bits ``8p+7:8p``).

Training word
-------------

The ADC training word has the value ``64'h807F_807F_807F_807F`` (lanes
alternate between +127 and -128, lane 0 is +127). Only a valid word with exactly
this value counts as the training word.

Capture
-------

The elastic buffer of each partition has eight entries and is written
straight from the ADC port on ``bank_clk``. Its write pointer advances on every
``bank_clk`` cycle outside the bank reset, and the entry it points to takes the
word of that cycle with its valid bit (``adc_valid`` while the bank reset is
released). The write pointer crosses to ``core_clk`` in Gray code through a
two-flop synchronizer.

The data flops on the bank side are clocked only when they are written. Each
entry's data flops stand behind a clock gate of their own, which opens when
the write pointer is at the entry and ``adc_valid`` is high. Between writes
the data flops hold their value. The valid bits, the write pointer, its Gray
code and the activity flops run on the free ``bank_clk``, so an idle bank
clocks 16 of its bank-side scan flops, and its bank reset synchronizer. In
the shift mode ``scan_en`` holds every gate open.

The activity flag is high for two bank cycles after every valid word and
crosses to ``core_clk`` through a two-flop synchronizer, whose last stage is
the partition's ``act`` output.

The read side runs on the free ``core_clk``. After a core reset or a reset of
its bank it reads nothing until the synchronized write pointer is three
entries ahead of the read pointer. From then on it reads one entry in every
cycle, so the read schedule is fixed until the next reset. After a core reset
the first words read are those captured in the few cycles before the reset
releases the read side, which ones depending on the bank clock's phase, and
each estimator's first window starts at the first valid one. Because both
clocks have the same frequency, the fill at the read stays at three entries
while the bank clock keeps the phase it had at the start. A clock that moves
later empties the buffer by one entry for every period it moves, and one
that moves earlier fills it. A read that sees a fill (synchronized write
pointer less read pointer, modulo 8) of 6 or 7 sets the bank's slip flag,
which stays set until the next core or bank reset.

A clock that moves later is reported before the buffer runs dry. The write
pointer is also synchronized on the falling edge of ``core_clk`` and then
handed to the rising edge, which gives a view of the fill half a cycle older.
At the start both views show three entries when the bank clock edge lies in
the first half of the core cycle, and the falling view shows two when it lies
in the second half. The slip flag sets at a read where the rising view shows
one entry in the first case, and where the falling view shows none in the
second, or where the rising view shows none. Either way that happens once the
clock has moved later than its start by one and a half to two periods.
The range that this gives is stated in the specification (Clocks,
Bank clock drift).

The read register presents one entry per core cycle. The data of an invalid
entry is presented as zero. The entry goes to the deskew as the raw word
(``raw_data``, ``raw_valid``) and to the estimator. ``raw_train`` is set with a
valid training word.

Estimator
---------

The reference tone lies at a quarter of each bank's sample rate, so lane ``p``
of a bank sees it with the phase ``p * pi/2 + phi``. Each valid word
contributes

.. code-block:: none

   a = (x0 - x2) + (x4 - x6)
   s = (x3 - x1) + (x7 - x5)

where ``xp`` is lane ``p``. Invalid words contribute nothing and are not
counted. A window is ``N = 2^n`` valid words, with ``n`` taken from the
``WINDOW`` register as it stood in the cycle before the first word of the
window is at the raw word port, because the partition registers the value on
arrival. The sums are ``SC`` (of ``a``) and ``SS`` (of ``s``); with a tone of
amplitude ``A`` they approach ``4NA cos(phi)`` and ``4NA sin(phi)``.

A valid training word restarts the window: the sums and the word count are
cleared, and the training word itself is not counted. The first window after it
holds the next ``N`` valid words. Windows then follow one another without a gap.

At the end of a window the estimator forms

.. code-block:: none

   tone_c = sat8(SC >>> (n + 2))
   tone_s = sat8(SS >>> (n + 2))
   x      = SC >>> (n - 4)
   y      = SS >>> (n - 4)

and the phase ``phase = atan2(y, x)`` as a 16-bit binary angle (2^16 is one
turn) by the following CORDIC, in 16-bit two's complement for ``x``, ``y`` and
``z``:

.. code-block:: none

   if x < 0:  x, y, z = -x, -y, 0x8000
   else:      z = 0
   for i in 0 .. 13:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   phase = z modulo 2^16

   ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

``ATAN[i]`` is ``atan(2^-i)`` in the same binary angle, rounded to the nearest
integer. The new values of a step use the old ``x`` and ``y`` on both sides.

The tone has a period of 16 overall sample periods ``T`` (2.25 GHz against
36 GS/s), so one binary angle unit is exactly ``T/4096``. The phase is
therefore already the bank's sampling instant in units of ``T/4096``, which
includes the nominal offset ``b * T`` of bank ``b`` and the unknown phase of
the tone. The estimator publishes ``phase``, ``tone_c`` and ``tone_s`` as one
estimate, after a fixed number of cycles.

Deskew
------

Each bank's raw words are written into its SRAM at a write pointer shared by
the four banks, and read again ``D_b + M`` cycles later, where ``D_b`` is the
bank's alignment delay (``DELAY`` register, 0 to 63) and ``M`` a fixed match for
the estimator and interpolator latency. A valid bit per entry is kept in flops
beside each SRAM. The read address is always at least one entry behind the
write address, so a read never meets a write on one address. Bank 0 is read one
cycle early and held for one cycle, so that bank 3 can have bank 0's next word.
A word leaves the delay line as the deskewed word 12 + ``D_b`` cycles after it
is at the raw word port. That cycle is the word's deskewed read, and a cycle
count from a word's read, below and in :doc:`interface`, starts there.

Training. When a valid training word is written for bank ``b``, the write
pointer is recorded as its arrival. A further training word of a bank that
has already arrived is ignored by the measurement. Once all four banks have
arrived, the delays are ``D_b = L - arrival_b`` modulo 128, where ``L`` is the
latest arrival. If the arrivals spread over more than 63 cycles, or the fourth
arrival does not come within 64 cycles of the first, the measurement fails:
the ``skew_error`` status bit is set and no delay is changed. A failed
measurement ends, and the next training word starts a new one. A bank reset
does not end a measurement, and an arrival recorded before it counts. A good
measurement clears ``skew_error``, sets every bank's ``trained`` bit, stores
the delays in the ``MEASURED`` registers and, with ``auto_align`` set, writes
them to the ``DELAY`` registers. ``MEASURED`` takes the result in the second
cycle after the latest bank's training word is at the raw word port, and
``DELAY``, ``trained`` and ``skew_error`` a cycle later. New delays are in
force before the training word of the latest bank reaches its read, so with
correct delays the four training words are read in the same cycle.

Alignment. Each entry's valid and training flags are read five cycles before
its deskewed read, and the aligned state and the word's valid are decided at
that flag read. The aligned state is set in the cycle in which all four delayed
reads present a valid training word. It is cleared by a core reset, by a reset
of any bank, by any change of a ``DELAY`` value (by a packet or by training),
and by a read cycle in which one to three of the four reads present a valid
training word. The aligned state is kept on the free ``core_clk``, so a reset
clears it even while the data path clock is stopped. An output word is valid
when it was read in the aligned state (the cycle that sets the state included,
the cycle that clears it excluded) and all four of its bank words are valid.
After any reset the output therefore stays invalid until the training pattern
has passed through the delays aligned.

Neighbor words. The samples of an invalid word are taken as zero. For output
cycle ``c`` the top forms, for each bank ``b`` and lane ``p``, the samples
``k-3``, ``k-1`` and ``k+1`` of the lane's own sample ``k``:

.. list-table::
   :header-rows: 1

   * - sample
     - bank 0
     - bank 1 and 2
     - bank 3
   * - k-1
     - ``W[3][c][p-1]``, for ``p = 0``: ``W[3][c-1][7]``
     - ``W[b-1][c][p]``
     - ``W[2][c][p]``
   * - k+1
     - ``W[1][c][p]``
     - ``W[b+1][c][p]``
     - ``W[0][c][p+1]``, for ``p = 7``: ``W[0][c+1][0]``
   * - k-3
     - ``W[1][c][p-1]``, for ``p = 0``: ``W[1][c-1][7]``
     - ``W[b+1][c][p-1]``, for ``p = 0``: ``W[b+1][c-1][7]``
     - ``W[0][c][p]``

Here ``c-1`` and ``c+1`` are the previous and next entries of the deskewed
stream. Only the samples that the filter uses (see Corrector) are sent to the
partitions.

Estimate delay. Each estimate is released to the interpolator ``D_b`` cycles
after it arrives, with the delay in force at its arrival, so that it stays
with its bank's samples. A ``DELAY`` change in mid-traffic is given in
:doc:`interface` (Where requests meet). While the delays stay unchanged the
net effect, which the model follows, is stated on words: an estimate from the
window whose last word is ``w`` starts its ramp at the next entry ``w + 1`` of
the bank's stream (valid or not).

Interpolator
------------

The interpolator keeps, for each bank, the latest delayed phase ``phase_b``,
a flag that the bank has an estimate, the ramp's start value ``e_prev_b`` and
end value ``e_new_b``, the ramp index ``j_b``, the window exponent ``n_b`` and
the tone values. All start at zero.

Restart. When bank ``b``'s delayed read presents a valid training word, that
bank's state is cleared (``e_prev``, ``e_new``, ``j``, tone values and the flag
all zero) and this applies to the training word itself. A delayed estimate that
would start its ramp at the same word is discarded.

Ramp start. When bank ``b``'s delayed estimate starts its ramp, the phase,
flag and tone values are replaced by the estimate's, ``e_prev_b`` takes the old
``e_new_b``, ``j_b`` is cleared and ``n_b`` is taken from the ``WINDOW``
register as it stands two cycles before the deskewed read of the word that
starts the ramp. ``e_new_b`` is then computed from the phases in force for all
four banks, those that start in the same cycle included. If any bank has no
estimate, ``e_new_b = 0``. Otherwise

.. code-block:: none

   r_i = phase_i - 4096 * i                      (i = 0 .. 3)
   u_i = wrap16(r_i - r_0)                        (u_0 = 0)
   m   = (u_0 + u_1 + u_2 + u_3) >>> 2
   e_new_b = sat10((u_b - m) >>> 2)

``e_new_b`` is the bank's timing error in units of ``T/1024`` against the mean
of the four banks (positive: sampled late).

Corrections. For a word of bank ``b`` at ramp index ``j`` the correction of
lane ``p`` is

.. code-block:: none

   t = min(8j + p, 8N)          with N = 2^n_b
   corr = e_prev + (((e_new - e_prev) * t) >>> (n_b + 3))

The ramp index counts valid words: it is 0 at the ramp's first word and rises
by one after each valid word. The word that starts a ramp is corrected with
the new ramp. The tone values in force for a word are sent with its
corrections.

Corrector
---------

Each lane ``p`` of a partition filters its own sample ``x[k]`` and the neighbor
samples from the top with a Lagrange fractional-delay filter. The correction
``corr`` (``T/1024``) gives the offset ``v = -corr`` (so ``u = v / 1024`` sample
periods). With ``sq = (v * v) >>> 10`` and ``cu = (sq * v) >>> 10`` the
coefficients, scaled by 1024, are:

.. list-table::
   :header-rows: 1

   * - TAPS
     - samples
     - coefficients
   * - 2
     - k, k+1
     - ``h0 = 1024 - v``, ``hp = v``
   * - 3
     - k-1, k, k+1
     - ``hm = (sq - v) >>> 1``, ``h0 = 1024 - sq``, ``hp = (sq + v) >>> 1``
   * - 4
     - k-3, k-1, k, k+1
     - ``hb = ((v - cu) * 1365) >>> 15``,
       ``hm = (cu + 2*sq - 3*v) >>> 2``,
       ``h0 = ((3072 + v - 3*sq - cu) * 10923) >>> 15``,
       ``hp = (cu + 4*sq + 3*v) >>> 3``

The filtered sample is ``y = sat8((sum of h * x + 512) >>> 10)``. With
``corr = 0`` every filter passes ``x[k]`` unchanged.

Tone removal. With ``tone_enable`` set, the tone is subtracted from the
filtered sample:

.. code-block:: none

   tone = +tone_c, -tone_s, -tone_c, +tone_s    for p mod 4 = 0, 1, 2, 3
   z    = sat8(y - tone)

otherwise ``z = y``. The tone values are the bank's own, from the estimate in
force for the word. ``tone_enable`` applies to the words on ``eq_data`` from
the second cycle after ``CONTROL`` changes.

Output
------

Sample ``j`` of the cycle (bank ``j mod 4``, lane ``j div 4``) goes to
``eq_data[8j+7:8j]`` straight from the lane register of its partition's
corrector. Each partition drives its output word zero while its valid bit is
low. The four valid pipelines take the same word valid from the deskew and the
same reset, so they agree in every cycle, and ``eq_valid`` is bank 0's.
``eq_data`` is zero in every cycle in which ``eq_valid`` is low.
