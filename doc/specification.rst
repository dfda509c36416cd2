Cantilever-PNC specification
============================

Cantilever-PNC removes the sampling jitter of one 36 GS/s four-bank
interleaved ADC in a 200G coherent receiver DSP. Each ADC bank delivers eight
8-bit samples per bank clock cycle at 1.125 GHz. The block measures each
bank's timing error from a reference tone that the front end injects at a
quarter of each bank's sample rate, aligns the four banks, corrects every
sample with a fractional-delay filter over its own and both neighbor banks'
samples, removes the tone and delivers 32 samples (256 bits) per core cycle to
the equalizer. The DSP holds four of these blocks, one per ADC (XI, XQ, YI,
YQ).

The arithmetic of every unit is defined in :doc:`datapath`, and the ports,
registers, configuration packets and resets in :doc:`interface`.

Levels and units
----------------

The design has two levels. The partition ``cpnc_bank`` is hardened once and
placed four times (``u_bank0`` to ``u_bank3``). The top ``cpnc`` holds the four
SRAMs and the logic shared by the banks.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - module
     - function
     - planned cells
   * - cpnc_bank
     - capture
     - ``cpnc_capture``
     - eight-entry elastic buffer written from the ADC port on ``bank_clk``,
       with Gray pointers into ``core_clk``, activity
     - 2,000
   * - cpnc_bank
     - estimator
     - ``cpnc_estimator``
     - tone demodulation, integration over a window, phase by CORDIC, tone
       values
     - 7,000
   * - cpnc_bank
     - corrector
     - ``cpnc_corrector``
     - Lagrange fractional-delay filter per sample, tone removal, rounding
     - 15,000
   * - cpnc
     - deskew
     - ``cpnc_deskew``
     - four 128x64 SRAMs as delay lines with a valid bit per entry, training
       measurement, alignment, neighbor words, estimate delay
     - 4,500
   * - cpnc
     - interpolator
     - ``cpnc_interpolator``
     - four delayed bank estimates to a correction for every sample
     - 6,000
   * - cpnc
     - configuration
     - ``cpnc_config``
     - port registers with a two-word skid buffer each way, packet parser
       with CRC-32, register file, responses
     - 3,500
   * - cpnc
     - output and clock root
     - ``cpnc_clock_root``
     - root clock gates, reset synchronizer and pipeline, output word order
     - 2,000

The estimates total 24,000 cells per partition and 16,000 for the top's own
logic, 112,000 in all. ``TAPS``, the number of taps of each sample's filter (2
to 4), moves the size most. It is a localparam in ``cpnc_pkg``, because the
partition is instantiated without a parameter override. Throughput does not
depend on it. The value in force and the cell counts that chose it are
recorded in ``runs/``.

Sample order
------------

Overall sample ``k`` comes from bank ``k mod 4``. A bank word holds eight
consecutive samples of its bank, oldest in bits 7:0. ``eq_data[8j+7:8j]``
holds sample ``j`` of the 32 samples of a core cycle, in time order, so it
comes from bank ``j mod 4``.

Each partition sends its raw word (64 bits) and its estimate up to the top and
receives, in the same cycle, the deskewed words that its filter needs and eight
10-bit corrections with the tone values. The top builds the neighbor words, so
every partition uses them alike and needs no bank index. The words between
bank 3 and bank 0 (bank 0's next word for bank 3, bank 3's previous word for
bank 0) cross the die and are the longest top-level wires.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
     - targets
   * - ``core_clk``
     - chip clock generator, north center
     - 888.9 ps
     - main clock
     - insertion at most 600 ps to any flop, skew at most 100 ps over both
       levels
   * - ``bank_clk0`` .. ``bank_clk3``
     - ADC bank, south edge under its partition
     - 888.9 ps
     - asynchronous to ``core_clk`` and to each other
     - insertion at most 350 ps from the pin, skew at most 80 ps

The bank clocks share ``core_clk``'s reference, but their phase is unknown
and drifts. Inside a partition the clocks are ``bank_clk``, ``core_clk`` and
``core_gclk``. Five root clock gates sit in the top next to the ``core_clk``
root: one per partition drives its ``core_gclk``, and one drives the top's
data path (SRAMs, write pointer, valid bits, neighbor words, interpolator,
output register). The free ``core_clk`` runs the elastic buffers' read sides,
the activity and reset logic, the alignment state and the configuration unit.

Each gate's enable is the OR of the activity term and the core reset term.
The activity term rises when any partition reports activity and stays high for
128 cycles after the last report. A partition reports activity from its
bank-side valid, which leads the gated logic by the elastic buffer's latency.
The reset term is high during the core reset and for the reset pipeline's
depth after it, so every synchronously reset flop behind a gate is reset on a
dark channel too. In the shift mode the gates are held open through their
test enable.

On the bank side each partition gates its own data flops with the same clock
gate cell, those of each elastic buffer entry on the entry's write (see
:doc:`datapath`). The valid, pointer and activity flops stay on the free
``bank_clk``. These gates are also held open by
``scan_en`` in the shift mode, and the gated flops stay in the partition's
``bank_clk`` chain.

Only three signals cross from a bank clock into ``core_clk``: the Gray write
pointer, the activity flag and the bank reset. The elastic buffer's entries are
read on ``core_clk`` only once the synchronized pointer shows them written.
The Gray pointer also goes to a second synchronizer on the falling edge of
``core_clk``, which serves only the slip flag. Each Gray pointer bus is
bounded to 600 ps from its register to the first flop of either synchronizer,
with a bit-to-bit spread of at most 200 ps.

Bank clock drift
~~~~~~~~~~~~~~~~

Each bank clock may move up to one core period (888.9 ps) either way from the
phase it had when its elastic buffer started, from any start phase and in any
course within that range. Within it every word's latency less the alignment
delay is at most 24 cycles, no slip bit sets, and the output is bit exact.
The limit follows from the buffer's read schedule, which is fixed at the
start, and the latency budget below holds at both ends of it.

The buffer stays free of slips a further quarter period either way, up to
1,111 ps. The margin covers the change of the bank clocks' phase against
``core_clk`` between corners, because the two trees' insertion delays change
by different amounts, and the rounding of the latency measurement.
On the layouts of release 1.2 the bank clocks' insertion delay changes by
55 ps from SS to FF and ``core_clk``'s by 125 ps, so the phase at each buffer
moves by about 70 ps (``make checks``, see :doc:`results`).

Beyond that the slip bit reports the drift. It sets once a clock has moved
later than its start by one and a half to two periods, and earlier by two to
three periods, depending on the start phase. The buffer itself runs dry only
at two to three periods later, so the bit sets before a word is lost. What
the chip does then is given in the integration notes.

Resets and modes
----------------

There are five reset domains, ``core_rst_n`` and ``bank_rst_n0`` to
``bank_rst_n3``. What each does alone is given in :doc:`interface`. Every
reset is asserted asynchronously and released through a two-flop reset
synchronizer on its own clock. All other flops have a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The core reset is
synchronized once in the top and reaches the partitions through one register
in the top and one in the partition; the top's own logic takes a copy with the
same depth, so every core flop leaves reset in the same cycle.

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at
100 MHz, ``scan_en`` is 1 and the clock gates are held open. Scan chains never
mix clock domains. Each partition has one chain on ``bank_clk`` and three on
the core clocks, and the top has four, 20 chains in all. No chain ends on a
synchronizer's first stage, and every chain starts and ends on a rising-edge
flop. The six flops of each partition's falling-edge pointer synchronizer are
scanned as one run in a core chain. A lock-up latch, transparent while
``core_clk`` is low, stands between the rising-edge flop before the run and
its first flop, so that each falling-edge flop is a shift stage of its own.
The reset synchronizers, which have asynchronous resets, are not scanned.

Memories
--------

Each bank has one ``fakeregfile_128x64`` (ASAP7 platform, 1R1W, 8.36 x
33.6 um, every pin on one long edge on M4) behind the wrapper ``cpnc_sram``.
The project has its own model of the macro (``rtl/macro``) with the LEF's pins,
because the platform's model has other ports. The macro's Liberty has one
typical view, so sign-off derates it by 10%, and every figure that rests on it
is an estimate. The deskew writes one raw word per cycle at the shared write
pointer and reads at the write pointer less ``D_b + M`` (``M = 11``), so a
read never meets a write on one address. A valid bit and a training flag per
entry are kept in flops beside each SRAM. The depth of 128 covers ``M``,
the 63 cycles of the largest alignment delay and the elastic buffers' phase
spread. The SRAMs are clocked by the top's gated data path clock.

Latency
-------

The requirement is at most 24 core cycles from the bank input to ``eq_data``,
plus the programmed alignment delay, and it holds over the whole bank clock
drift of the Clocks chapter. Each word is counted from the bank clock edge
that launches it at the ADC to the ``core_clk`` edge that launches it on
``eq_data``, in whole cycles rounded up. The testbench's workload run prints
the figure as ``FIGURE latency_cycles``, and ``make latency-drift`` measures
every word while the bank clocks drift.

The elastic buffer's read schedule is fixed when it starts, so its share
follows the bank clock's movement since then, one cycle for every entry by
which the fill at the read departs from three. The other stages are fixed.

.. list-table::
   :header-rows: 1

   * - stage
     - nominal
     - clock one period earlier
     - clock one period later
   * - bank input to the raw word port (entry written from the port,
       synchronizer, fill of three entries at the read, read register)
     - 6
     - 7
     - 5
   * - SRAM write and delay line (``M = 11``)
     - 12
     - 12
     - 12
   * - deskewed word to the partition's input register
     - 1
     - 1
     - 1
   * - corrector with ``TAPS = 4`` after its input register, whose lane
       registers drive ``eq_data``
     - 4
     - 4
     - 4
   * - total
     - 23
     - 24
     - 22

The nominal figure is the largest over the start phase: the count is rounded
up from the launch edge, and a bank clock edge just after the core clock edge
waits almost a whole cycle in the buffer. The fill at the read is then four
entries at the earlier bound and two at the later one. ``M`` covers the
estimator's latency (8 cycles from a window's last raw word to its estimate)
and the interpolator's three stages, so that a window's estimate starts its
ramp at the word after the window. ``TAPS = 3`` takes one cycle less, and
``TAPS = 2`` two.

Timing budgets
--------------

Every period is 888.9 ps in ``func`` and 10 ns in ``shift``, with 27 ps setup
and 8 ps hold uncertainty and 5% OCV, timed at the ASAP7 SS (0.63 V, 100 C),
TT and FF corners. ADC inputs count from the bank clock at its pin, 310 ps
after it, so the bank clock's insertion delay enters both setup and hold. The
equalizer outputs have 440 ps and the configuration ports 490 ps each way,
counted from the mean arrival of ``core_clk`` at the port registers. The
configuration ports are registered at the top's edge in both directions,
because the management fabric's budget leaves too little of the cycle for the
parser's logic behind an input. ``cfg_in_data`` and ``cfg_in_valid`` go
straight into flops, ``cfg_in_ready``, ``cfg_out_data`` and ``cfg_out_valid``
come straight from flops, and ``cfg_out_ready`` passes one gate before the
enables of the output buffer's flops. This costs two cycles of configuration
latency (see :doc:`interface`). The minimum input and output delay is 0 on
every port. Each Gray pointer bus and every asynchronous input is bounded by
``set_max_delay`` of 600 ps with its hold check removed.

Every partition port except clocks and resets is registered on the
partition's side, and every one that the top receives is registered on
arrival (the SRAM's write port is that register for raw words). Two
exceptions each save a cycle of the latency. With an alignment delay of 0 an
estimate goes from ``est_phase`` through a 2:1 multiplexer straight into the
interpolator's phase register, which saves the cycle that would make ``M`` 12.
The output words are not registered again in the top: the lane registers of
each partition's corrector, behind the gate that zeroes an invalid word, drive
``eq_data`` through the top's wiring, and ``eq_valid`` is bank 0's
``out_valid``. The equalizer's 440 ps therefore starts at those registers, and
of the partition's output budget of 600 ps about 130 ps remain for the top's
wire to the north edge. The partition
port budgets are stated in the partition's sign-off configuration and matched
in the top's constraints.

Floorplan
---------

The outline is a rectangle of about 2:1. The four partitions sit in a row on
the south edge in bank order from west to east, each above its ADC bank, with
channels of at most 12 um between them. The top occupies a strip along the
north edge and the channels. Each SRAM stands in the strip above its
partition, turned R90 so that its pins face south to the partition. The
deskew, interpolator slice and output register slice of bank ``b`` sit in the
same column. The configuration unit sits at the west end next to its pins. The
root clock gates sit at the north center where ``core_clk`` enters. Every top
port has a buffer. Those of the south ports stand in rows under their
partition, fenced for them alone, and the rest of the top's logic stays in
the strip.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - top
     - partition
   * - south
     - ``adc_*``, ``bank_clk*``, ``bank_rst_n*`` under their partition
     - ``adc_*``, ``bank_*``
   * - north
     - ``core_clk``, ``core_rst_n`` at the center, ``eq_*`` with bank ``b``'s
       samples above partition ``b``
     - ``core_*``, ``raw_*``, ``est_*``, ``act``, ``smp_*``, ``cor_*``,
       ``out_*``, ``ctl_*``, ``sts_*``, ``scan_*``
   * - west
     - ``cfg_*``, ``scan_*``
     -

Utilization is the standard-cell area (with taps, buffers and clock cells) over
the region's area less SRAMs and their halos. The targets are 58% for a
partition and 52% for the top, whose utilization is taken over the strip. The
channels hold no standard cells apart from clock buffers, so they are kept
narrow.

Sizing. The strip is sized from its content at 52%, the partitions take the
rest of the 2:1 outline, and their width follows from 58%. With an average
ASAP7 cell of about 0.15 um2 (scan flops included), 24,000 cells need about
3,600 um2, or 6,200 um2 at 58%, which is a partition of about 62 x 100 um. The
top's 16,000 cells need about 2,400 um2, or 4,600 um2 at 52%, and the four
SRAMs with 2 um halos take about 4 x 450 um2, so a strip of about 24 um over a
width of 4 x 62 + 3 x 4 = 260 um holds both. The die is then about 260 x
130 um. The outline is fixed at RTL freeze from the first synthesis and
placement; the figures of each run are in ``runs/``. As built, the die is
269.6 x 135.6 um (1.99:1). The strip was made twelve rows taller once the
clock tree, repair and hold buffers of the routed layout had filled it to
57%.

Routing layers. Partitions route signals on M1 to M5 and the top on M1 to M7.
M8 and M9 carry only power.

Power
-----

The partition grid has M1 and M2 rails and M3 and M5 straps, with its supply
pins on M5. The top grid adds M6 and M7 straps and an M8 and M9 mesh over the
whole die, and joins the partitions at their M5 pins. The mesh's straps are
2 um wide, with each rail every 6.25 um on M8 and every 25 um on M9, so that
both rails cross every SRAM. Power enters through
bumps with each rail's bumps 50 um apart, modelled by their pad footprints on
the M9 straps, with a VDD and a VSS bump within about 25 um of each SRAM. Each
SRAM gets its own M5 macro grid. The static IR drop limit of 3% per rail is
shared between the levels, whose drops add: 2.5% for the top from the bumps to
the partition pins, and 0.5% inside a partition. IR analysis counts 3.5 mW for
each SRAM. Power, IR drop and the idle-power ratio are taken at the targets'
corner, SS 0.63 V 100 C, and idle power is also reported at TT. The idle
ratio, with clocks running and every valid low, must be at most 15% of full
load.

RTL freeze
----------

The RTL is frozen at commit ``e0f7f5c``. At that commit the testbench passes
every run, reaches 100% of the RTL's lines and branches, and catches the mutant
bars at both levels, and the partition signs off. A later change of the RTL
needs a reason from a sign-off report, a review or a failing test, named in its
commit message.
