Interface
=========

Cantilever-PNC has one ADC interface per bank, an equalizer output, a
configuration stream in each direction and scan ports. All core-side ports are
timed by ``core_clk``; each bank's ports by its own ``bank_clkb``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``bank_clk0`` .. ``bank_clk3``
     - in
     - 1
     -
     - bank clocks, 1.125 GHz, forwarded by the ADC banks
   * - ``bank_rst_n0`` .. ``bank_rst_n3``
     - in
     - 1
     - asynchronous
     - bank resets, active low
   * - ``adc_data0`` .. ``adc_data3``
     - in
     - 64
     - ``bank_clkb``
     - eight samples of bank ``b``, oldest in bits 7:0
   * - ``adc_valid0`` .. ``adc_valid3``
     - in
     - 1
     - ``bank_clkb``
     - the word of this cycle is valid
   * - ``eq_data``
     - out
     - 256
     - ``core_clk``
     - 32 corrected samples in time order, sample ``j`` in bits ``8j+7:8j``;
       zero while ``eq_valid`` is low
   * - ``eq_valid``
     - out
     - 1
     - ``core_clk``
     - ``eq_data`` holds a valid aligned word
   * - ``cfg_in_data``
     - in
     - 32
     - ``core_clk``
     - configuration packet word
   * - ``cfg_in_valid``
     - in
     - 1
     - ``core_clk``
     - ``cfg_in_data`` is valid
   * - ``cfg_in_ready``
     - out
     - 1
     - ``core_clk``
     - a word is accepted in this cycle
   * - ``cfg_out_data``
     - out
     - 32
     - ``core_clk``
     - response word
   * - ``cfg_out_valid``
     - out
     - 1
     - ``core_clk``
     - ``cfg_out_data`` is valid
   * - ``cfg_out_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver accepts the response word
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable; also opens every clock gate
   * - ``scan_in``
     - in
     - 20
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - shift clocks
     - scan chain outputs

A word moves on a configuration stream in each cycle in which valid and ready
are both high. ``cfg_out_valid`` stays high and ``cfg_out_data`` stays unchanged
until the word is accepted.

Scan chains 0 to 15 belong to the partitions (chains ``4b`` to ``4b+3`` to bank
``b``: the first on ``bank_clkb``, the others on the core clocks); chains 16 to
19 are the top's own, on the core clocks. In the functional mode ``scan_en`` is
0.

Configuration packets
---------------------

Packets arrive on ``cfg_in``. A packet is a header word, for a write the
payload words, and a CRC word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:24
     - marker
     - ``0xA5``
   * - 23:22
     - op
     - ``01`` read, ``10`` write; ``00`` and ``11`` are refused
   * - 21:16
     - address
     - first register
   * - 15:8
     - length
     - number of registers, 1 to 16
   * - 7:0
     - check
     - ``0xA5 ^ header[23:16] ^ header[15:8]``

A header is good when its marker and its check are right. A write carries
``length`` payload words, one for each register from ``address`` upwards. A read
or a refused op carries none. The last word of a packet is the CRC-32 of the
header and payload words, taken as bytes with bits 7:0 of each word first. The
CRC is the Ethernet one (polynomial ``0x04C11DB7``, reflected input and output,
initial value all ones, final inversion), as defined for the Ethernet frame
check sequence in the SGMII interface thesis, section 3.4. It equals Python's
``zlib.crc32`` of those bytes.

Framing. The parser starts by hunting: it takes every word and tests whether it
is a good header. A word that is not a good header is dropped with no response.
A good header with a length of 0 or more than 16 is answered with
``BAD_LENGTH`` and the parser hunts again from the next word. Otherwise the
parser takes the payload and the CRC word, answers, and hunts again from the
next word. A truncated packet therefore takes the following words as its own,
fails its CRC and loses only the packets that it overlaps. A header with a
corrupted length fails its check and loses only its own packet.

Checks, in this order, after the CRC word: the CRC (``BAD_CRC``), the op
(``BAD_OP``), the range ``address + length <= 16`` (``BAD_ADDRESS``), a write
to a read-only register (``READ_ONLY``), and written values out of range
(``BAD_VALUE``). A packet that fails any check changes no register. A good
write takes effect on every register of the packet in the second cycle after
its CRC word is accepted. A good read returns the values that the registers
hold in the cycle after its CRC word is accepted.

.. list-table:: Response header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:24
     - marker
     - ``0xA5``
   * - 23:22
     - op
     - the request's op
   * - 21:16
     - address
     - the request's address
   * - 15:8
     - length
     - number of data words that follow: the request's length for a good
       read, else 0
   * - 7:0
     - status
     - see below

The data words follow the header, and a CRC word, made as for a request, ends
the response.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - cause
   * - ``0x00``
     - ``OK``
     - the request was carried out
   * - ``0x01``
     - ``BAD_CRC``
     - the CRC word differs from the CRC of the packet
   * - ``0x02``
     - ``BAD_OP``
     - op ``00`` or ``11``
   * - ``0x03``
     - ``BAD_ADDRESS``
     - ``address + length`` is more than 16
   * - ``0x04``
     - ``BAD_VALUE``
     - a ``DELAY`` value above 63 or a ``WINDOW`` value outside 6 to 10
   * - ``0x05``
     - ``READ_ONLY``
     - a write to a read-only register
   * - ``0x06``
     - ``BAD_LENGTH``
     - a good header with a length of 0 or above 16

Flow control. Both streams are registered at the ports. A word accepted on
``cfg_in`` is captured in a port register and is taken by the parser in the
next cycle. Response words pass from the parser into an output buffer of two
words, whose oldest word drives ``cfg_out_data``. ``cfg_in_ready`` is the
parser's own ready flag. It is high while the parser hunts for a header or
takes a packet's payload and CRC words.

``cfg_in_ready`` can only fall once the parser has taken a packet's last word
(or a ``BAD_LENGTH`` header), so it is still high in the cycle after that word
is accepted. A word accepted in that cycle waits in the input buffer.
``cfg_in_ready`` is low from the second cycle after the last word is accepted.
The parser hands the response to the output buffer one word a cycle, from the
second cycle after it takes the last word, and a word enters the buffer in any
cycle in which the buffer holds fewer than two words. ``cfg_out_valid`` is
high while the buffer holds a word. ``cfg_in_ready`` rises in the cycle after
the response's last word has entered the buffer, and in that cycle the parser
takes the waiting word, if there is one.

.. list-table:: Configuration timing
   :header-rows: 1
   :widths: 62 38

   * - event
     - cycles after the request's last word is accepted
   * - ``cfg_in_ready`` still high, and a word accepted now waits
     - 1
   * - ``cfg_in_ready`` low
     - from 2
   * - the response's first word valid on ``cfg_out``, with the output buffer
       empty
     - 4
   * - ``cfg_in_ready`` high again, with ``cfg_out_ready`` held high
     - the cycle in which the response's last word is accepted

Within a packet each stream moves a word in every cycle. The parser handles
one packet at a time, so a response that ``cfg_out_ready`` holds back stops
the next request once the response's last word cannot enter the output
buffer. Responses leave in the order of their requests.

Core reset. The core reset reaches the configuration unit through the reset
pipeline (Resets below), and the unit's reset then empties both buffers and
the parser. Cycles are counted from the ``core_clk`` cycle in which
``core_rst_n`` falls or rises, which is cycle 0. The unit's reset is asserted
from cycle 2 after the fall, clears the unit at the end of that cycle and is
released at the end of cycle 3 after the rise. A pulse shorter than a cycle
falls and rises in the same cycle.

.. list-table:: Configuration ports across a core reset
   :header-rows: 1
   :widths: 26 37 37

   * - cycles
     - ``cfg_in``
     - ``cfg_out``
   * - 0 and 1 after the fall
     - as before the reset; a word accepted is lost
     - as before the reset
   * - 2 after the fall
     - ``cfg_in_ready`` low
     - as before the reset, the last cycle in which a word can move
   * - from 3 after the fall to 4 after the rise
     - ``cfg_in_ready`` low
     - ``cfg_out_valid`` low
   * - from 5 after the rise
     - ``cfg_in_ready`` high, the parser hunting
     - as after power-up

No word may be accepted while the unit is in reset, so ``cfg_in_ready`` must
be low from cycle 2 after the fall. A word accepted in cycle 0 or 1 has no
effect that outlasts the reset, and no response word follows it. A packet
that the reset cuts is lost, and so is every response that has not left in
full by the end of cycle 2. Response words accepted by then stand, so the
receiver must discard a response that the reset cuts short. A word offered
from cycle 2 after the fall on waits, and is accepted in cycle 5 after the
rise or in its own cycle if that comes later.
The parser hunts after the reset, so the words that remain of a cut packet
are dropped unless one is a good header, which starts a packet. An edge of
``core_rst_n`` inside the setup and hold window of the first flop that
samples it can take effect one cycle later.

Registers
---------

All registers are 32 bits. Bits not listed read as zero. A write to
``DELAY`` or ``WINDOW`` is checked on the whole 32-bit value (a ``DELAY`` value
above 63, or a ``WINDOW`` value outside 6 to 10, is refused with
``BAD_VALUE``); on ``CONTROL`` the bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 10 62

   * - address
     - name
     - access
     - reset
     - fields
   * - 0
     - ``ID``
     - RO
     - ``0x43504E43``
     - block identifier
   * - 1
     - ``CONTROL``
     - RW
     - ``0x3``
     - bit 0 ``auto_align``: training writes the delays; bit 1
       ``tone_enable``: tone removal on
   * - 2
     - ``WINDOW``
     - RW
     - 6
     - bits 3:0 ``n``: window of ``2^n`` valid words, 6 to 10
   * - 3
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``aligned``; bits 7:4 ``trained`` per bank; bits 11:8 ``slip`` per
       bank; bit 12 ``skew_error``
   * - 4 .. 7
     - ``DELAY0`` .. ``DELAY3``
     - RW
     - 0
     - bits 5:0 alignment delay ``D_b`` in core cycles, 0 to 63
   * - 8 .. 11
     - ``MEASURED0`` .. ``MEASURED3``
     - RO
     - 0
     - bits 5:0 delay found by the last good training
   * - 12 .. 15
     - ``PHASE0`` .. ``PHASE3``
     - RO
     - 0
     - bits 15:0 the bank's latest delayed phase estimate, held from the
       fourth cycle before the deskewed read of the word that starts its ramp

``trained`` bit ``b`` is set by a good training measurement and cleared by a
reset of bank ``b`` or the core. ``slip`` bit ``b`` follows the bank's slip
flag. ``skew_error`` is set by a failed measurement and cleared by a good one or
a core reset.

Where requests meet
-------------------

In this chapter a word is read in the cycle of its deskewed read, and a
training result is counted from the cycle in which ``DELAY``, ``trained`` and
``skew_error`` take it (:doc:`datapath`, Deskew).

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a packet write and a training result on the same ``DELAY`` register,
       the result in the second cycle after the packet's CRC word is accepted
       (the cycle in which the write takes effect) or earlier
     - the packet's value is kept; either change clears the aligned state
   * - a ``DELAY`` write in mid-traffic
     - with ``W`` the first cycle in which the register holds the new value,
       the words read in ``W+1`` to ``W+4`` still leave valid with the old
       delays, the word read in ``W+5`` is invalid, and the new value selects
       the entries read from ``W+6``. Each entry's valid and training flags
       and its SRAM word are taken with the same delay. A change of any
       ``DELAY`` value drops the estimates that wait for their release, so
       ``PHASE`` keeps the older estimate. The aligned state is cleared, so
       the output stays invalid until the training pattern passes aligned.
       ``DELAY`` values meant to align training words already in the delay
       line must therefore hold from six cycles before their read. The one
       exception is a cycle ``W`` in which all four flags read with the old
       delays are training flags: the word read in ``W+5`` then leaves valid
       and the aligned state is set again, so the words read from ``W+6``
       leave valid with the new delays before any training pattern has
       passed them.
   * - a ``DELAY`` write of the value it already holds
     - no change: the aligned state is kept
   * - a ``WINDOW`` write in mid-traffic
     - ``n`` changes for an estimator only at the first word of a window and
       for the interpolator only at a ramp start, taken from the register in
       the cycles that :doc:`datapath` gives (Estimator, Interpolator)
   * - an SRAM read and write of one address
     - cannot occur: the read lags the write by ``D_b + M`` with ``M = 11``;
       the macro model returns the old word
   * - a training word while aligned with unchanged delays
     - the output stays valid; each bank's estimator and interpolator restart
       at the training word
   * - a training result in the second cycle after a read packet's CRC word
       is accepted
     - the read returns the new ``MEASURED`` values with the ``DELAY``,
       ``trained`` and ``skew_error`` values held before that update. A
       result in the cycle after the CRC word or earlier is read in full, and
       a later one not at all.

Resets
------

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer on its own clock. All other flops are reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - empties the configuration port buffers and clears the parser, the
       registers, the deskew and interpolator state, the estimators and
       correctors, and holds every elastic buffer's read side empty. The root
       clock gates are open during the reset and for the reset pipeline's
       depth after it, so gated logic is reset on a dark channel too.
       ``cfg_in_ready``, ``cfg_out_valid`` and ``eq_valid`` are low.
   * - ``bank_rst_nb``
     - flushes bank ``b``'s elastic buffer on both sides and clears its slip
       flag; ADC words of that bank are dropped while it lasts. In the top it
       clears the aligned state and the bank's ``trained`` bit. Words read up
       to the sixth cycle after the one in which ``bank_rst_nb`` falls still
       leave valid, and none read later. With ``TAPS = 4`` the last valid word
       is on ``eq_data`` in the eleventh cycle after the fall. The other banks
       go on, but the output stays invalid until the training pattern passes
       aligned again.

The core reset is synchronized once in the top and reaches every core flop,
in the top and in the partitions, through the same number of registers, so all
leave reset in the same cycle. These flops are held in reset at every rising
edge of ``core_clk`` from the third after ``core_rst_n`` falls to the fourth
after it rises. A packet may be sent in the first cycle in which
``cfg_in_ready`` is high after a core reset. An ADC word in the first
``bank_clk`` cycle after a bank reset has been released through its
synchronizer is captured.

Activity and idle
-----------------

The channel is dark when every bank's ``adc_valid`` is low. Each partition
reports activity from its bank-side valid. The root clock gates open before the
first valid word reaches gated logic, and close once no valid word has been
seen for 128 core cycles, which is longer than the path from a bank input to
``eq_data`` with the largest delay. While the channel is dark only the elastic
buffers' pointers and valid bits, the activity and reset logic, and the
configuration unit are clocked.
