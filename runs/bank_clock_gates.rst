Bank clock gates
================

Up to commit ``6d8e3b2`` the capture unit held its bank-side data through a
multiplexer in front of a free-running flop, in the input register and in each
of the eight elastic buffer entries. A dark partition therefore clocked all 592
of its bank-side scan flops, although the data path chapter said that an idle
bank clocks only its valid and pointer flops. The idle ratio was 14.5% at SS
against the specification's 15% (``make checks``, check power, layouts of
``b23e991``).

Commit ``3796658`` puts the input register's 64 data flops behind a
``cpnc_clock_gate`` that ``adc_valid`` opens, and each entry's 64 data flops
behind a gate that the entry's write opens. ``scan_en`` is the test enable of
all nine gates. The remaining 16 bank-side flops (valid bits, write pointer,
Gray code, activity) stay on the free ``bank_clk``. The entries' data is a
packed array. Written as an unpacked array from eight gated clocks, it was read
by sign-off as a memory that its mutant prover could not model, and every
survivor then went unproved. The partition was rebuilt from synthesis to GDS
and views (``make gds-cpnc_bank views PNR_THREADS=8``). No flow script,
constraint or chain plan needed a change. The stitch keeps the 576 gated flops
in the ``bank_clk`` chain, because it traces each flop's clock through the gate
to its port. The tree builder drives the gates from the first buffers under the
root and builds a subtree under each gate, which balances the gated flops with
the free ones.

Results
-------

Partition figures come from commit ``7f31326`` (the layout of ``3796658``,
unchanged bit for bit). Sign-off is ``signoff run signoff/cpnc_bank.toml
--only coverage,size,equiv,rtl,structure,crossings,placement,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
--out build/signoff_gate_bank``, which passed all 16 checks that apply.
The flat figures and idle power come from ``make check-clocks check-power
CHECK_SIGNOFF_cpnc_bank=build/signoff_gate_bank CHECK_DIR=build/checks_gate``,
which put the new partition into the top of ``b23e991``. The top was not
rebuilt, and the partition's pins moved (581 of 606), so these are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``b23e991``, ``697aa1e``)
     - after
     - run
   * - partition cells after synthesis (capture)
     - 23,704 (2,288)
     - 22,259 (1,192)
     - ``make synth-cpnc_bank``
   * - partition cells placed, utilization
     - 28,575, 59.5%
     - 27,272, 57.8%
     - final stage summary
   * - setup at SS, hold at FF (partition, extracted)
     - +19.1 ps, +20.1 ps
     - +17.4 ps, +18.6 ps
     - sign-off ``slack``
   * - ``bank_clk`` insertion min to max, skew with derates, SS
     - 76.4 to 95.1 ps, 18.7 ps
     - 94.9 to 119.7 ps, 24.8 ps
     - ``reports/final_clocks.rpt``
   * - ``bank_clk`` insertion min to max, skew with derates, FF
     - 44.1 to 55.2 ps, 11.1 ps
     - 54.8 to 69.2 ps, 14.5 ps
     - ``reports/final_clocks.rpt``
   * - bank clock insertion and skew over both levels, SS
     - 108.3 ps, 3.2 ps
     - 132.5 ps, 4.1 ps (estimate)
     - check clocks
   * - bank clock insertion and skew over both levels, FF
     - 64.0 ps, 3.2 ps
     - 78.1 ps, 3.5 ps (estimate)
     - check clocks
   * - flat setup at SS, flat hold at FF
     - +11.8 ps, +5.8 ps
     - +0.4 ps, +8.9 ps (estimate)
     - check clocks
   * - idle standard-cell power, SS (clock)
     - 7.90 mW (1.64 mW)
     - 5.17 mW (1.08 mW)
     - check power
   * - full-load standard-cell power, SS
     - 54.47 mW
     - 51.82 mW
     - check power
   * - idle ratio at SS and TT
     - 14.5%, 10.5%
     - 10.0%, 5.5% (estimate)
     - check power

The skew with derates is the partition's own report, early arrivals at 0.95
against late ones at 1.05. The skew over both levels is the spread of late
arrivals over the 594 flops of each bank clock, as the project check takes it.
The flat setup path at SS runs from ``scan_in[12]`` through the top's port
buffers of ``b23e991`` into bank 3's first chain flop, which now is a gated
entry flop. It must be read again on a rebuilt top.

Gate enables
------------

``reports/final_gate_enables_ss.rpt`` and ``_ff.rpt``, in the flow's mode:

.. list-table::
   :header-rows: 1

   * - gate
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``u_capture.u_input_gate`` (``adc_valid``, 310 ps after ``bank_clk``)
     - +313.4 ps
     - +126.2 ps
     - +55.3 ps
   * - ``u_capture.g_entry[0..7].u_gate``
     - +463.8 to +502.7 ps
     - +195.0 to +233.2 ps
     - +94.3 to +111.9 ps

.. code-block:: none

   310.0  310.0 v input external delay
    2.2  312.2 v adc_valid (in)
   ...
   36.9  555.2 v input851/Y (BUFx2_ASAP7_75t_R)
    0.4  555.5 v u_capture.u_input_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
 -52.7  868.9   library setup time
        313.4   slack (MET)

Six hold buffers on ``adc_valid`` take 206 ps of that path at SS. They serve
the flops' hold at FF as before, and the gate's enable shares them.

Function and scan
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - capture testbench, seeds 1 to 3, both simulators
     - the same words, losses, latencies and ``act`` leads as on ``6d8e3b2``;
       the gates pass exactly one edge for each word (seed 2: 21,871 input
       edges for 21,871 words offered, 21,838 entry edges for 21,838 captured)
   * - the testbench's 12 runs in the four-state simulator
     - all ``BENCH PASS``, 32 samples per cycle, latency 24
   * - sign-off ``lock,design,bench`` of both levels
     - pass
   * - sign-off ``mutants`` of the partition (``-j 6``)
     - 28 of 30 (mutant 29 proved equivalent) and 19 of 20, pass
   * - sign-off ``mutants`` of the top (``-j 8``)
     - 28 of 30 and 18 of 20, pass
   * - ``make check-fourstate-rtl``, ``check-fourstate-netlist``
     - pass
   * - ``make check-scan-cpnc_bank``, ``check-floorplan-cpnc_bank``
     - pass, chain 0 of 592 flops shifts 64 of 64 bits
   * - scan shift on a copy of the netlist with the nine test enables tied low
     - chain 0 shifts 0 of 64 bits (fails as it must)

Two survivors are new against ``mutants.rst``. The partition's control
mutant 109, ``act`` stuck at 1, holds the top's gates open, which only costs
power. The top's control mutant 99 inverts the write pointer compare in front
of ``entry_valid`` in bank 3. Since the entry data no longer shares that
compare, the fault only drops the last words before a gap in ``adc_valid``,
and no run of the testbench has such a gap in checked traffic. The capture
testbench catches it at seed 2. The other survivors are those of
``mutants.rst``.

Not run
-------

The top was not rebuilt, so it still holds the partition of ``b23e991`` and
neither level has had a whole sign-off run on this RTL. The partition's
``gatesim``, ``power``, ``ir``, ``drc``, ``lvs``, ``levels`` and ``record``
checks were not run, and ``runs/signoff.csv`` still holds the partition's
figures of ``697aa1e``. The capture testbench fails at seeds 1 and 2 on its
rule that ``act`` leads the first word after a dark period by 3 cycles (2.00
and 1.00 cycles measured), before this change as after it.
