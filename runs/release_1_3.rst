Layouts of release 1.3
======================

Both levels were built again with the spares stage and the scanned
falling-edge flops. Three builds decided the release.

First build
-----------

The partition missed sign-off setup by 2.0 ps on the scan input of chain 2,
whose first flop is now a ``core_gclk`` flop behind three hold buffers::

  fail setup/func/SS: -0.001975 ns (at least 0), scan_in[2] to u_corrector.samples[179]$_DFF_P_/SI

The routed ECO stage read the path at +0.3 ps and its output ports at
-18.4 ps (the flow's timer places their reference apart from sign-off's), and
took its setup repair back because the faster buffers cost hold. The top's
ECO stage left 840 markers, four more than the SRAMs' pin edges hold, on
SRAM 0's clock net before its bridge was drawn.

Second and third builds
-----------------------

Raising the partition stage's setup margin from 0 to 5 ps changed nothing:
sign-off gave the same -1.975 ps. The stage then swapped the RVT buffers on
input-port paths under the margin to LVT, keeping each swap only where hold at
FF stays over its margin. Nine buffers moved, and the partition signed off.
The top's spares were given x1 drives in the same build, after the first ECO
trial found NOR2xp33 and AOI21xp5 spares driving 20 um wires with slews of
200 to 250 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - release build (``76f1ab1``)
   * - partition setup / hold (sign-off)
     - -2.0 / +14.0 ps (FAIL)
     - +5.8 / +11.4 ps (PASS)
   * - top sign-off
     - not run
     - OPEN on 836 markers, +19.5 / +9.3 ps
   * - flat setup SS / hold FF
     - not run
     - +11.8 / +9.2 ps
   * - top markers after its ECO stage
     - 840
     - 836

A fresh clone of ``116ac14`` rebuilt both levels to the same GDS (release
notes, Release runs of 1.3). Not run on these layouts: sign-off of the
changed top's project checks (``make checks-eco``).
