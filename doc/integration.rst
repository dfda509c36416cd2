Integration
===========

Cantilever-PNC is placed once per ADC of the receiver. The block ``cpnc`` is
269.568 x 135.594 um. Its four partitions ``cpnc_bank`` stand in a row on the
south edge, each above its ADC bank, and the top's strip with the four SRAMs
runs along the north edge. Signals are routed on M1 to M7. M8 and M9 carry
only the power grid, and the supply pins are the M9 straps. These notes give
what the chip needs from its side. The ports' cycle behaviour, the registers
and the packet format are specified in :doc:`interface`, and the measured
figures in :doc:`results`.

Ports
-----

Every budget is a maximum delay outside the block, counted from the clock at
the chip's side of the block. The ADC inputs count from the bank clock at its
pin, so the bank clock's insertion delay inside the block is the block's to
meet. Every other core-side budget counts from the mean arrival of
``core_clk`` at the block's port registers (264 ps after the ``core_clk`` pin
at SS, 189 ps at TT and 147 ps at FF, read with the constraints' own helper
on the top's final database of commit ``0b5ecf5`` and its extracted wires).
The minimum delay is 0 on every input and output. Inputs other than the
clocks are timed with a BUFx2 driver, and outputs with a 10 fF load. Positions are those of the layout
of commit ``0b5ecf5`` (x and y in um from the south-west corner).

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 24 36

   * - ports
     - edge
     - layers
     - position
     - budget (functional mode)
   * - ``core_clk``
     - north
     - M7
     - x = 132.8
     - clock, 888.9 ps
   * - ``core_rst_n``
     - north
     - M7
     - x = 133.7
     - asynchronous, at most 600 ps to the reset synchronizer
   * - ``eq_data``, ``eq_valid``
     - north
     - M5, M7
     - x = 13.4 to 220.9, bank ``b``'s samples above partition ``b``
     - output, 440 ps
   * - ``bank_clk0`` .. ``bank_clk3``
     - south
     - M3
     - x = 30.1, 97.9, 165.7, 233.5
     - clock, 888.9 ps each
   * - ``bank_rst_n0`` .. ``bank_rst_n3``
     - south
     - M3
     - x = 29.1, 97.0, 164.8, 232.6
     - asynchronous, 150 ps in the top and 450 ps in the partition, of
       600 ps
   * - ``adc_data0`` .. ``adc_data3``, ``adc_valid0`` .. ``adc_valid3``
     - south
     - M3, M5
     - bank 0 x = 29.2 to 44.9, bank 1 97.0 to 112.7, bank 2 164.8 to 180.5,
       bank 3 232.7 to 248.4
     - input, 310 ps after ``bank_clkb`` at its pin
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - west
     - M4, M6
     - y = 108.4 to 124.3
     - input, 490 ps
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_in_ready``
     - west
     - M4, M6
     - y = 110.3 to 133.7
     - output, 490 ps
   * - ``scan_en``, ``scan_in``
     - west
     - M4, M6
     - y = 106.3 to 134.4
     - input; ``scan_en`` held at 0, ``scan_in`` 490 ps
   * - ``scan_out``
     - west
     - M4, M6
     - y = 106.7 to 110.0
     - output, 440 ps
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - the M9 straps (see Power grid)
     -

In the shift mode every port has half of the 10 ns period each way. The
configuration ports are registered at the block's edge in both directions:
``cfg_in_data`` and ``cfg_in_valid`` go straight into flops,
``cfg_in_ready``, ``cfg_out_data`` and ``cfg_out_valid`` come straight from
flops, and ``cfg_out_ready`` passes one gate to the output buffer's enables.
:doc:`interface` gives their latency and flow control.

Clocks
------

``core_clk`` and the four bank clocks run at 1.125 GHz (888.9 ps). The bank
clocks are forwarded by the ADC banks and share ``core_clk``'s reference, but
their phase is unknown and may drift, so each is asynchronous to ``core_clk``
and to the others. No timing relation between them is needed from the chip,
and none may be assumed by chip-level timing. The timing of every clock holds
27 ps of setup and 8 ps of hold uncertainty. The frequencies must match: the
elastic buffers take up phase drift, but a frequency offset between a bank
clock and ``core_clk`` fills or empties its buffer and sets that bank's
``slip`` bit.

Inside the block, ``core_clk`` feeds five root clock gates at the north
center, one for each partition's ``core_gclk`` and one for the top's data
path. The gates close when the channel is dark. The partition is timed with
``core_gclk`` arriving at its pin within -39.0 to +11.2 ps of ``core_clk`` at
SS and -29.1 to +7.3 ps at FF, and a top that places the partition anew must
keep to that window (``make check-clocks``). Each bank clock has its own
tree in its partition. Only the Gray write pointer, the activity flag and the
bank reset cross from a bank clock into ``core_clk``, each through a two-flop
synchronizer, and the pointer through a second one on the falling edge.

In the shift mode every clock runs at 100 MHz, ``scan_en`` is 1 and the root
gates are held open.

Idle power
----------

A dark channel (every bank clock and ``core_clk`` running, every
``adc_valid`` low) draws 4.65 mW of standard-cell power at SS, 9.4%
of the full load, and 3.37 mW at TT (5.8%), with the SRAMs' 0.52 mW
(estimate) on top (``make checks`` on commit ``d1600df``). The root clock
gates close 128 cycles after the last
activity of any bank, and open again before the first valid word reaches the
gated logic, so the chip needs no control of its own. On the bank side each
elastic buffer entry's data flops take a clock edge only when the entry is
written with a valid word, so ``adc_valid``
must be low whenever the ADC has no word to deliver. The bank clocks
themselves keep running: a bank clock that the chip stops is not noticed as
idle, it stops that bank's elastic buffer, whose ``slip`` bit then sets. In
the shift mode ``scan_en`` holds every clock gate open.

Resets
------

The core reset ``core_rst_n`` and the bank resets ``bank_rst_n0`` to
``bank_rst_n3`` are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on its own clock. All other flops are reset
synchronously, so the clocks must run while a reset is asserted. The
testbench holds the core reset for 16 ``core_clk`` cycles and a bank reset for
6 cycles of its bank clock, and releases them on a falling clock edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - clears
   * - ``core_rst_n``
     - the configuration parser and every register (to the values of
       :doc:`interface`), the training, deskew and interpolator state, the
       estimators and correctors, and the aligned state; it holds every
       elastic buffer's read side empty. ``cfg_in_ready``, ``cfg_out_valid``
       and ``eq_valid`` are low while it holds the core flops, from the third
       ``core_clk`` edge after it falls. A configuration word accepted from
       its fall until then is lost (the interface's Configuration packets
       gives the cycles).
   * - ``bank_rst_nb``
     - bank ``b``'s elastic buffer on both sides and its ``slip`` bit, the
       aligned state and bank ``b``'s ``trained`` bit. ADC words of bank
       ``b`` are dropped while it lasts. ``DELAY`` and ``MEASURED`` are
       kept, and the other banks go on.

At power-up the chip asserts all five resets with every clock running,
releases the bank resets and then the core reset, as the testbench does, and
waits for ``cfg_in_ready``. After either kind of reset the output stays
invalid (``eq_valid`` low, ``eq_data`` zero) until the training pattern has
passed the delays aligned again, because the restart of an elastic buffer
can move its bank by one cycle.

Configuration
-------------

Configuration packets arrive on the 32-bit ``cfg_in`` stream and responses
leave on ``cfg_out``. A packet is a header word, the payload words of a write,
and a CRC word. The CRC-32 is that of the Ethernet frame check sequence in the
SGMII interface thesis, section 3.4, taken over the header and payload words
with bits 7:0 of each word first, which equals Python's ``zlib.crc32`` over
those bytes. Words move in a cycle in which valid and ready are both high. The
fields, status codes, checks and flow control are given in :doc:`interface`.

The example writes 15 to ``DELAY2`` (address 6) and then reads ``STATUS``
(address 3) once every bank is trained and aligned. Its words were computed by
``scripts/config_example.py``, which also holds its packing to a request and
response of the testbench's configuration vectors.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - packet
     - word
     - content
   * - write request
     - ``A5860122``
     - marker ``A5``, op ``10`` with address 6 (``86``), length 1, check
       ``A5 ^ 86 ^ 01 = 22``
   * -
     - ``0000000F``
     - ``DELAY2`` = 15
   * -
     - ``504B4683``
     - CRC over the bytes ``22 01 86 A5 0F 00 00 00``
   * - write response
     - ``A5860000``
     - op and address of the request, no data, status ``OK``
   * -
     - ``EA21B7B6``
     - CRC over ``00 00 86 A5``
   * - read request
     - ``A54301E7``
     - op ``01`` with address 3 (``43``), length 1, check ``E7``
   * -
     - ``16C6870B``
     - CRC over ``E7 01 43 A5``
   * - read response
     - ``A5430100``
     - one data word, status ``OK``
   * -
     - ``000000F1``
     - ``STATUS``: ``aligned`` (bit 0) and ``trained`` on banks 0 to 3
       (bits 7:4), no slip, no skew error
   * -
     - ``CC84CD3B``
     - CRC over ``00 01 43 A5 F1 00 00 00``

A write of ``DELAY`` clears the aligned state, so ``STATUS`` reads ``0x000000F0``
after it until the next training word has passed aligned. A packet that fails
its CRC or any other check changes no register and is answered with the
status of the first check it fails.

Training and alignment
----------------------

The four banks reach the block up to 63 cycles apart. The deskew delays each
bank by its ``DELAY`` register (0 to 63 core cycles) so that all four are read
in the same cycle, and measures the delays from the ADC training word
(``64'h807F_807F_807F_807F``, a valid word of exactly this value). The chip
requests the training pattern from the ADC, which the block cannot do. In
order:

#. Bring the block out of reset as under Resets and wait until
   ``cfg_in_ready`` is high. A read of ``ID`` returns ``0x43504E43``.
#. Write ``WINDOW`` (6 to 10) if the default of 6 does not suit, and keep
   ``CONTROL`` at its reset value ``0x3`` (``auto_align`` and
   ``tone_enable`` set).
#. Start the ADC words on all four banks and request one training word on
   every bank. The four arrivals must lie within 63 cycles of each other, and
   the last must come within 64 cycles of the first.
#. Read ``STATUS``. ``0x000000F1`` shows every bank trained and the output
   aligned, and ``eq_valid`` then rises with the first valid word. ``skew_error`` (bit 12) shows that
   the arrivals were too far apart, in which case no delay was changed and
   the pattern must be requested again once the ADC's lanes are corrected.
#. Read ``MEASURED0`` to ``MEASURED3``, which hold the delays found, if the
   chip keeps a record of the lane skews.

With ``auto_align`` clear, training writes only the ``MEASURED`` registers.
The chip then writes ``DELAY0`` to ``DELAY3`` itself (one write packet of
length 4 at address 4) and requests the training pattern again, because any
change of a ``DELAY`` value clears the aligned state. A ``DELAY`` write of the
value already held changes nothing.

The training pattern must be requested again after every core or bank reset,
after any ``DELAY`` change, and after a bank's ``slip`` bit is seen set. A slip
stays set until that bank or the core is reset, so the chip resets the bank,
requests training and reads ``STATUS`` again. A training word that arrives
while the banks are aligned with unchanged delays keeps the output running.

Latency
-------

From a bank word's bank clock edge to the ``core_clk`` edge that launches it
on ``eq_data`` the block takes at most 23 core cycles plus the bank's
``DELAY`` value, counted in whole cycles, while every bank clock keeps the
phase it had when its elastic buffer started. The buffer's read schedule is
fixed at its start, so a bank clock that later moves earlier keeps its words
one cycle longer for each period it moves, and one that moves later one cycle
shorter. Within the specification's drift of one period either way the
latency less the delay is at most 24 cycles and the buffer does not slip
(``make latency-drift``, ``runs/latency_drift.rst``). The chip's
timing-recovery loop sees the latency step by one cycle when a clock's drift
crosses a period boundary.

The buffer stays free of slips up to 1,111 ps either way. A clock that moves
further, by two to three periods depending on its start phase, sets the
bank's ``slip`` bit in ``STATUS``. A slipped bank has lost or repeated words
and its alignment no longer holds, so the chip must then retrain the block
(request the training pattern and wait for ``aligned``) or reset the bank,
which restarts its buffer at the present phase. A frequency offset between a
bank clock and ``core_clk`` is a drift without bound and ends the same way.

Scan
----

The block has 20 scan chains. None mixes clock domains, none ends on a
synchronizer's first stage and every one starts and ends on a rising-edge
flop. Only the reset synchronizers are not scanned. In the shift mode
``scan_en`` is 1, every clock runs at 100 MHz and the root clock gates are
held open through their test enable, so every chain shifts on the clock named
below. A chain marked inverting delivers the complement of the bits shifted
in. The flops of each chain, in order, are listed in
``build/cpnc/scan_chains.txt`` (top) and ``build/cpnc_bank/scan_chains.txt``
(partition), which the stitch stage writes and the pattern generator needs.
Each line gives a flop's clock edge, and a ``latch`` line stands where a
lock-up latch does.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops
     - inverting
   * - 4b (0, 4, 8, 12)
     - ``scan_in[4b]``, ``scan_out[4b]``
     - ``bank_clkb``
     - 530
     - no
   * - 4b+1 (1, 5, 9, 13)
     - ``scan_in[4b+1]``, ``scan_out[4b+1]``
     - core clocks
     - 788
     - no
   * - 4b+2 (2, 6, 10, 14)
     - as above
     - core clocks, six flops on the falling edge of ``core_clk``
     - 794
     - yes
   * - 4b+3 (3, 7, 11, 15)
     - as above
     - core clocks
     - 788
     - yes
   * - 16 to 19
     - ``scan_in[16]`` .. ``scan_in[19]``, ``scan_out[16]`` .. ``scan_out[19]``
     - core clocks
     - 787 (16, 18), 786 (17, 19)
     - no

The partition's chains 0 to 3 become chains ``4b`` to ``4b+3`` of partition
``b``. Chain ``4b+2`` holds the six flops of the partition's falling-edge
pointer synchronizer as one run after its 377th flop, a ``core_clk`` flop of
the capture unit. Between the two stands the lock-up latch
``u_bankb.scan_lockup_2``, which is transparent while ``core_clk`` is low.
It holds the rising-edge flop's bit through the high phase, so that the first
falling-edge flop takes the bit of the previous cycle and each of the six is
a shift stage of its own. The latch does not invert. The run ends in a
rising-edge flop, which takes the last falling-edge flop's bit half a cycle
after it changes. A tester therefore loads chain ``4b+2`` with 794 shift
cycles like any other chain. Every chain also holds its clock's spare flops
(``doc/handoff.rst``), never at an end.

The longest chain holds 794 flops, so one load takes 7.94 us at 100 MHz.
The project's scan check shifted 64 pseudo-random bits through every chain of
the routed netlists of both levels in a simulation of the shift mode, and
every bit came out as shifted in, complemented on the inverting chains
(check ``scan`` on commit ``fd7165d``). No capture cycle and no pattern generation
were run.

Power grid
----------

The top's grid has M1 and M2 rails, M5, M6 and M7 straps and an M8 and M9
mesh over the whole die, and joins the partitions at their M5 supply pins. M9
has a VDD and a VSS strap, 2 um wide, in every 25 um, and M8 has each rail
every 6.25 um. The chip must place its bumps on the M9 straps of their rail.
Sign-off's drop analysis assumes each rail's bumps 50 um apart in both
directions:

.. list-table::
   :header-rows: 1

   * - rail
     - bump columns, x (um)
     - bump rows, y (um)
     - bumps
   * - VDD
     - 16.932, 66.932, 116.932, 166.932, 216.932, 266.932
     - 25, 75, 125
     - 18
   * - VSS
     - 29.432, 79.432, 129.432, 179.432, 229.432
     - 25, 75, 125
     - 15

A VDD and a VSS bump stand within about 25 um of each SRAM. Each bump is
modelled by its pad's footprint on the strap: three ideal sources of
2 x 2 um at the bump's y and 7.5 um either side (54 points on VDD and 45 on
VSS). The resistance of the bumps, the package and the chip's own grid is
not modelled, so the chip must add its drop to the block's. The specification
shares 3% per rail between the levels: 2.5% for the top from the bumps to
the partition pins and 0.5% inside a partition. A chip with a coarser bump
pitch, or bumps off these straps, needs the drop taken again.

The analysis is static, at SS with the workload's power. The specification
assumes 3.5 mW for each SRAM. Sign-off adds those 3.5 mW to the power that
the SRAM's typical Liberty gives under the workload (about 5.9 mW), so each
SRAM draws about 9.4 mW in the analysis. The top's drop (1.89% on VDD and
2.28% on VSS, worst at the SRAMs' supply terminals) is therefore an estimate
that counts more SRAM current than the specification assumes.

SRAM model
----------

The SRAM ``fakeregfile_128x64`` has a single typical Liberty view. Sign-off
and the layout flow use it at every corner, derated by 10% each way. The
following rest on it and are estimates:

- setup and hold of the paths to and from the SRAM's pins in the top,
- the SRAMs' power (0.52 mW idle and 24.8 mW at full load for the four at SS,
  from the project's power check),
- the top's static drop and anything that the chip derives from it.

The block's function does not rest on it: the simulations use the project's
own model of the macro. The chip's timing at the block's ports does not rest
on it either, because no SRAM pin has a path to a port without a register
between.

Open items
----------

The partition is signed off. The top is routed, streamed to GDS and handed
off but not signed off, and ``signoff/pending`` lists what stays open from its
last whole run (commit ``0b5ecf5``, release 1.1): its routing, at the SRAMs'
pin edge. Its DRC and LVS pass. The same file lists the RTL's one miss of the
interface's reset rule, which ``make reset-word`` shows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - item
     - figure and cause
     - effect on the chip
   * - routing
     - 836 M4 spacing violations, all at the SRAMs' pin edge, 209 a SRAM:
       the SRAM abstract puts its M4 signal pins 24 nm from the ends of its
       M4 supply pins, where the spacing table asks 72 nm, and none of the
       131 pins of each SRAM that stand closer than 72 nm can be reached
       cleanly (``runs/sram_probe.rst``)
     - the top's GDS breaks the technology's spacing rules between those
       SRAM pins' wires and the SRAM's supply pins, and the chip's checks
       will report every one of them; no net is shorted or open
   * - configuration word in the core reset
     - ``cfg_in_ready`` falls in cycle 3 after ``core_rst_n`` falls, one
       cycle after the configuration unit's reset is asserted, so a word
       offered in cycle 2 is accepted and then dropped by the reset
       (``runs/reset_word.rst``)
     - none beyond the rule's own loss: words accepted in cycles 0 and 1 are
       lost by the rule, so the chip treats every word accepted from the fall
       of ``core_rst_n`` on as lost and resends it once ``cfg_in_ready`` is
       high again
