Layouts of release 1.1
======================

Release 1.1 gates the capture unit's bank-side data flops
(``runs/bank_clock_gates.rst``) and adds the threshold-voltage recovery stage
after each level's ECO stage (``runs/leakage_stage.rst``). Both levels were
built again from RTL. Four things that the new layouts showed needed a fix
before both levels were back at the figures of release 1.0.

Scan output of bank 3
---------------------

The bank clock tree now passes the data gates, and the tree builder balances
the gated and the free flops, so every bank-side flop takes its clock about
20 ps later than before (94.9 to 119.7 ps at SS, was 76.4 to 95.1 ps). The
partition's clock-to-output time of ``scan_out[0]`` at SS grew from 201 ps to
236 ps, and the top's path from ``u_bank3/scan_out[0]`` across the die to
``scan_out[12]`` on the west edge became its worst:

.. code-block:: none

   ten worst setup paths, scene ss (func mode), on extracted wires
    slack/ps  startpoint -> endpoint
         4.5  u_bank3/scan_out[0] -> scan_out[12]
        19.5  u_bank3/scan_out[1] -> scan_out[13]

The chain stitch first ended a chain on its nearest free-running flop when the
natural last flop sits behind a clock gate (commit ``9258dcd``). That gave
+9.4 ps in the ECO stage, but sign-off read +6.5 ps (whole run on
``9258dcd``), because the balanced tree clocks the free flops as late as the
gated ones. Of the partition's 276 ps to ``scan_out[0]``, 118 ps were clock
and 100 ps two ``BUFx2`` cells driving the 95 um wire to the north edge, which
the partition's repair left alone with 57 ps of slack against its budget of
650 ps. The partition now budgets its scan outputs 720 ps of the cycle in the
functional mode (commit ``766739e``), and its repair sizes that wire's
buffers. On the next layouts the path is no longer among the top's ten worst.

The global route stage's repair of the partition then met one scan output
endpoint at -2.4 ps and resized 4,608 cells on its way to +13.4 ps, so the
partition held 33.7% SLVT cells before the recovery stage, which took it to
11.4%.

A short in the top's strip
--------------------------

The whole run of the top on ``9258dcd`` failed LVS on one M2 short in the
strip (``_04684_`` to ``net7744`` at 179.257, 107.883 um), which the router's
own report also held. The ECO stage took the wires off both nets and routed
them again, but its two routing calls had no mender between them, and the
SRAM pin rows came back with 1,645 markers instead of 837, so the stage kept
the routed database with the short. The ECO stage now runs the mender between
its calls as the routing stage does (commit ``a351ade``).

The SRAM clock pins
-------------------

Each SRAM's read and write clock pins are 120 nm apart on one net. The router
reaches each from M5 and draws an M4 patch toward the other, and the mender
usually fills the 22 nm between the patches. On the layouts of ``766739e`` it
left that gap open at SRAM 0, and sign-off's router check found 841
violations where release 1.0 had 836: the three markers that the kit's pin
shapes force at that pin and five of the clock net against itself.

.. code-block:: none

   Metal Spacing/M4: u_deskew_u_sram0_u_macro_clock3407 at 17.844 128.508 um
   Lef58SpacingEndOfLine/M4: u_deskew_u_sram0_u_macro_clock3407 at 17.844 128.508 um
   Lef58EolKeepOut/M4: u_deskew_u_sram0_u_macro_clock3407 at 17.844 128.496 um

Routing that net again in the ECO stage (commit ``6174368``) left 840 markers
of 840. The routing stage now draws an M4 bridge of the pins' own height
between two neighbouring pins of one net after detailed routing
(``shared_pin_bridge`` in ``flow/sram_access.tcl``, commit ``ce417da``), the
shape that the mender draws where it closes the gap.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (run)
     - release 1.0
     - ``9258dcd``
     - ``0b5ecf5``
   * - partition, whole sign-off
     - PASS
     - PASS
     - PASS
   * - partition setup at SS, hold at FF (ps)
     - +19.1, +20.1
     - +17.5, +21.2
     - +33.2, +17.1
   * - top, whole sign-off
     - OPEN, routing
     - FAIL, LVS (1 short)
     - OPEN, routing
   * - top router violations (sign-off)
     - 836
     - 837
     - 836
   * - top setup at SS, hold at FF (ps)
     - +19.7, +8.9
     - +6.5, +11.0
     - +18.5, +9.1
   * - flat setup at SS, hold at FF (ps, ``make checks``)
     - +11.8, +5.8
     - not run
     - +12.0, +6.6

The flat timing of the layouts of ``93fa5f8`` (``make checks``) failed at
-59.4 ps, from ``scan_in[12]`` across the die into the first flop of
``u_bank3``'s bank chain, while the top's own sign-off read +16.4 ps. The top
alone finds no register of a bank clock outside the partitions, so the mean
arrival that its constraints count the scan inputs from is the partition's
pin, 115 ps before the flat design's, and its repair left that wire on eight
small buffers (270 ps). The layout flow now times those inputs from the
partitions' registers (commit ``0b5ecf5``), and the flat figure came back to
+12.0 ps. The sign-off modes keep the constraints as they were.

The top's figures at the SRAM pins and its drop rest on the SRAM's typical
model and are estimates.

Not checked
-----------

- The ECO stage's rule that routes again the nets of a block's markers that
  name one net alone has run once and did not lower the count.
- The bridge is drawn after the router's last call, so the router's own
  report still lists the markers that it covers; sign-off's router check
  reads the finished layout.
