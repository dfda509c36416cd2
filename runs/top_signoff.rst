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
