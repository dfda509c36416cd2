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
