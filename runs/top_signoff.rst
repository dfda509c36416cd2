Whole sign-off of the top
=========================

The top was signed off whole for the first time on the routed layout of commit
``8eafd8f`` (``signoff run signoff/cpnc.toml -j 6``), with the partition's
passing run in place. Every check ran to its end. The verdict was
``SIGNOFF FAIL``: 22 checks passed, ``ir`` and ``record`` failed, and six checks
failed on items already listed in ``signoff/pending``.

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 244 s
   PASS  rtl          6 of 6 items passed, 490 s
   PASS  bench        19 of 19 items passed, 645 s
   PASS  coverage     3 of 3 items passed, 647 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  mutants      2 of 2 items passed, 1559 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 725 s
           fail drop/VDD: 9.204 % (at most 2.5), 58 mV at u_deskew.u_sram3.u_macro (236.088, 129.46)
           fail drop/VSS: 4.3606 % (at most 2.5), 27.5 mV at u_deskew.u_sram1.u_macro (100.872, 129.46)
   OPEN  lvs          6 of 7 items passed, 470 s
   OPEN  drc          3 of 9 items passed, 1410 s
   SIGNOFF FAIL cpnc (not signed off): 22 passed; failed: ir, record; open: routing, drc, lvs, slack, clocks, electrical

The drop of the top's grid is the largest new finding. It is worst at the SRAMs,
which the analysis loads with 3.5 mW each, and its cause has not been analysed
yet. The DRC and LVS failures follow from the 2,573 router violations that are
still open (``runs/top_layout.rst``). Coverage is 100% of the RTL's lines and
branches. The project checks on the same layouts are in ``runs/checks.rst``:
the flat timing misses by 7.4 ps of setup at SS and 17.3 ps of hold at FF, on
top wires estimated from the layout, and the strip is 57.4% full against its
52% target. Every other project check passes.

Drop analysis
-------------

The voltage file of the whole run (``ir/VDD.voltage.csv``) and the supply
wires of its layout were read. The four worst points are the SRAMs' own supply
terminals (VDD 9.2%, 8.7%, 8.4% and 6.9% at SRAMs 3, 0, 2 and 1); the worst
standard cell sits 2.7% down, under SRAM 3, and the strip's cells elsewhere
stay between 1.3% and 2.5%. The M8 straps of each rail stood 25 um apart:
VSS at y = 129 um runs over the SRAMs' row (y = 125.3 to 133.6 um), but the
nearest VDD strap lay at y = 117 um, so each SRAM's VDD current went 12 um
down three M7 straps before it reached the mesh. Over one SRAM the layout
holds 11 M5 straps on the SRAM's M4 pins, each with one array of 142 cuts,
33 M5 to M6 arrays and 9 M6 to M7 arrays on VDD, and no M7 to M8 via.

One change followed: the top's M8 straps at a pitch of 12.5 um (each rail
every 12.5 um, VDD at y = 129 um over the SRAMs). The whole flow was rerun
from the floorplan in a build of its own and judged by
``signoff run --only ir`` (run ``ir_pdn8``, 196 s):

.. code-block:: none

   FAIL  ir           0 of 2 items passed, 196 s
           fail drop/VDD: 6.4951 % (at most 2.5), 40.9 mV at u_deskew.u_sram3.u_macro (236.088, 129.46)
           fail drop/VSS: 3.2417 % (at most 2.5), 20.4 mV at u_deskew.u_sram1.u_macro (100.872, 129.46)

The drop fell from 9.2% to 6.5% on VDD and from 4.4% to 3.2% on VSS. The same
run left 2,435 router violations (2,573 before), and the flow's own estimate of
the worst setup slack at SS was +44.3 ps (+64.8 before). The worst points are
still the SRAM terminals, about 4% below the grid around them, so what is left
lies between the mesh and the SRAM's pins (the M5 straps of 0.12 um on its
M4 pins and the M6 straps at 2.7 um above them), or in how the analysis feeds
an SRAM's 3.5 mW into its pins, which has not been read. That SRAM figure rests
on the SRAM's typical-only model and is an estimate.

The same layout was also judged by ``signoff run --only grid,slack,electrical
-j 8`` (run ``pdn8_check``): ``grid`` passed, ``slack`` passed all 42 items
(setup +1.6 ps, hold +4.6 ps; the SRAM paths are estimates), which closes the
-1.0 ps setup miss on ``cfg_in_data`` of the whole run, and ``electrical``
failed only on the 267 unbuffered south ports that ``signoff/pending`` lists.
``clocks``, ``drc``, ``lvs`` and the rest were not run on it. The flow's
figures in the table of ``runs/README.rst`` (WNS +44.3 ps, hold -8.3 ps,
2,435 router violations) are the flow's own estimates from this run.

Whole run on the layouts of ``844227e``
---------------------------------------

``make signoff`` (``SIGNOFF_JOBS=8``) rebuilt both levels, ran each level's
whole sign-off and then the project checks. The partition gave
``SIGNOFF PASS`` (setup +19.1 ps, hold +20.1 ps). The top:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 81 s
   PASS  slack        42 of 42 items passed, 82 s
   OPEN  routing      3 of 30 items passed, 210 s
   PASS  clocks       10 of 10 items passed, 222 s
   OPEN  lvs          6 of 7 items passed, 269 s
           fail shorts: 108 shorts: VDD to _03289_ to _03291_ to _03325_, cfg_in_data[5] to net6174, ...
   PASS  power        7 of 7 items passed, 274 s
   PASS  ir           2 of 2 items passed, 347 s
   OPEN  drc          3 of 8 items passed, 761 s
   PASS  mutants      2 of 2 items passed, 810 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cpnc (not signed off): 26 passed; open: routing, drc, lvs, record

The drop is 1.90% on VDD and 2.33% on VSS (at SRAM 1), setup slack +4.7 ps at
SS and hold +8.2 ps at FF, and the clock pins' worst slew 29.1 ps at TT.
Sign-off's own router check counts 2,785 violations: 2,117 in the SRAMs' pin
rows, 532 in the strip, 129 at the partitions' north pins and 7 over the
SRAMs. At the partitions' pins a VDD M6 strap of the top grid runs along the
partitions' north edge (y = 104.87 to 105.41 um) over their 84 nm M5 pins, so
the router's vias sit on the pins' lower end, reach 7 nm into the partition's
obstruction and touch the strap: 45 M5 and 72 M6 shorts. The project checks
pass but for the flat timing, which misses by 27.5 ps of setup at SS on
``cfg_in_data[29]`` and 1.8 ps of hold at FF on ``eq_data[183]``; the flat
check counts port budgets from the mean clock arrival over both levels,
51 ps after the top's own (``runs/checks.rst``).

An earlier whole run on the layout of ``6b70c11`` had failed ``parasitics``,
``power`` and ``ir``: the port buffers' names kept the ports' bus brackets,
which the parasitics files did not match on 528 nets, and ``placement`` had
stopped inside OpenROAD's check_placement with a vector range error while the
placement fences were in the layout. Commit ``844227e`` renamed the buffers
and takes the fences off the final layout.

Whole run on the layouts of ``ec34f64``
---------------------------------------

After the M6 and M7 straps moved (``runs/top_closure.rst``), ``make signoff``
(``SIGNOFF_JOBS=8``) ran again. The partition gave ``SIGNOFF PASS`` (setup
+19.1 ps, hold +20.1 ps, drop 0.37%). The top:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 74 s
   PASS  slack        42 of 42 items passed, 74 s
   PASS  clocks       10 of 10 items passed, 182 s
   OPEN  routing      3 of 33 items passed, 202 s
   PASS  power        7 of 7 items passed, 211 s
   OPEN  lvs          6 of 7 items passed, 230 s
           fail shorts: 130 shorts: cfg_out_data[19] to net7325, net6396 to net9231, ...
   PASS  ir           2 of 2 items passed, 251 s
   OPEN  drc          3 of 8 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 717 s
   SIGNOFF OPEN cpnc (not signed off): 26 passed; open: routing, drc, lvs, record

Setup slack is +3.7 ps at SS (``cfg_in_data[17]``) and hold +9.6 ps, the drop
1.89% on VDD and 2.28% on VSS, the clock pins' worst slew 27.2 ps at TT. The
router check counts 2,954 violations: 2,117 in the SRAMs' pin rows, 833 in
the strip, 3 over the SRAMs and 1 at the partitions' pins. DRC reports 103
markers (M4.S.2 74, M5.S.2 14, M6.S.2 6, V4.S.1-2-3 5, V5.S.1-2-3 4), all in
the strip; the V6 markers at SRAM 3 are gone. The deck checks a sample of the
die's windows, so its counts move between runs of the same layout (35 markers
in run ``so_f1``, which had this layout). The project checks pass but for the
flat setup, -21.1 ps at SS on ``cfg_in_data[17]``, counted from the mean
clock arrival over both levels (302 ps), 45 ps after the top's own (257 ps);
flat hold passes at +2.1 ps.
