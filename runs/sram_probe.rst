SRAM pin-row probe
==================

The kit's ``fakeregfile_128x64`` abstract has 210 signal pins on M4, 24 nm
wide, along one long edge. Its M4 supply pins, 96 nm wide, end at the same
edge, and some signal pins stand 24 nm or less from a supply pin's end, while
the M4 spacing table asks 72 nm between such wires. The router therefore
leaves markers at the pin rows of the top's four SRAMs whatever the layout
around them does. The probe measures how many an SRAM must keep.

The probe is one ``fakeregfile_128x64`` in a window of the top's die around
SRAM 0 (54.0 x 51.6 um, the window's origin on the M6 and M7 track pitch), at
R90 and at SRAM 0's place, with each signal pin wired to a flop of its own.
It is laid out by the top's scripts: the top's rows, halos, tap distance and
power grid (only the M8 offset moves with the window), the top's global and
detailed routing scripts and settings, on three threads. The arrangements at
the pin row come from ``flow/sram_access.tcl``, the same file that the top
reads. ``flow/sram_probe/markers.py`` counts the router's markers by rule, by
place and by pin, where a pin is "beside" when its span overlaps or abuts a
supply pin along the edge and "clear" otherwise, and by the pin's gap to the
nearest supply pin end. It stops with an error on a report line that it cannot
read, on a missing file, or where its count differs from the count in the
router's log (both seen: a truncated report and a missing one each gave
exit 1).

Runs
----

``make probe-sram PROBE_ACCESS="..."`` at commit ``9754816``, each from an
empty folder:

.. list-table::
   :header-rows: 1

   * - arrangements
     - markers
     - beside pins with markers
     - clear pins with markers
   * - none
     - 377
     - 78 of 78
     - 95 of 132
   * - ``m4_band`` (no M4 for 1 um in front of the pins)
     - 370
     - 78 of 78
     - 94 of 132
   * - ``strap_pullback`` (M5 straps 0.144 um back from the pin edge)
     - 350
     - 78 of 78
     - 94 of 132
   * - ``strap_pullback m4_band``
     - 349
     - 78 of 78
     - 94 of 132
   * - ``strap_pullback m4_band keepout`` (no cells within 4 um, soft)
     - 350
     - 78 of 78
     - 94 of 132
   * - ``strap_pullback m4_band m5_lanes`` (M5 only on the pins' tracks for 2 um)
     - 742
     - 78 of 78
     - 132 of 132
   * - ``strap_pullback m4_band m5_pair_track`` (below; commit ``45d9f60``)
     - 285
     - 78 of 78
     - 78 of 132

Holding the straps back takes every M5 marker away, and each beside pin then
keeps exactly one marker, its M4 spacing to the supply pin. Lanes on M5 leave
the router too few tracks to turn and double the count.

By the gap to the nearest supply pin end, with ``strap_pullback m4_band``:

.. list-table::
   :header-rows: 1

   * - gap (um)
     - pins
     - without markers
     - markers at these pins
     - fewest at one pin
   * - 0 (beside)
     - 78
     - 0
     - 78
     - 1
   * - 0.024
     - 27
     - 0
     - 181
     - 3
   * - 0.048
     - 26
     - 0
     - 90
     - 1
   * - 0.072
     - 27
     - 11
     - 80
     - 0
   * - 0.096
     - 26
     - 1
     - 100
     - 0
   * - 0.120
     - 26
     - 26
     - 0
     - 0

A marker between two pins' nets counts at both pins, so this table adds up to
more than the report's 349.

Every pin less than 72 nm from a supply pin end, 131 of the 210, keeps at
least one marker under every arrangement tried. Pins at 72 and 96 nm can be
reached cleanly, but most are not, because the access of a neighbour that
cannot be clean takes their room. A pin 120 nm or more away routes clean every
time.

Pairs of neighbouring pins 144 nm apart, the lower one 72 nm from a supply
pin end on its west side and the upper one 48 nm from one on its east side,
took the probe's 16 M4 shorts and 16 V4 cut spacings. A via straight on
either pin breaks the 72 nm wide-metal spacing to the supply pin's end (the
via's M4 overhangs the pin by 11 nm), so the router stepped both vias one M5
track inward. The two cuts then stood 48 nm apart, 24 nm between them where
V4 asks 34, and the vias' M4 end patches touched. The ``m5_pair_track``
arrangement finds every such pair from the supply pins' shapes and blocks the
one M5 track beside the pin nearer its supply pin end (26 tracks a SRAM), so
that only its neighbour steps. With it the probe keeps 285 markers, no short
and no cut spacing, and every pin 72 nm from a supply pin end routes clean.

The probe's count is not a floor. The router's log of the
``strap_pullback m4_band`` run shows its closing pass (the windows of the last
iterations) starting from 399 markers, reaching 274, and ending at 349 after
its last window pass. The top reached 245 and 273 a SRAM once the router's
mender ran between its two routing calls (``runs/top_strip_and_pins.rst``).
Counting one to three markers that each pin within 68 nm of a supply pin end
cannot avoid gives about 211 a SRAM; that figure is reasoned from the pins'
geometry and the spacing rules, not measured. The top now keeps 209 a SRAM,
and each of its pins less than 72 nm from a supply pin end keeps exactly the
fewest markers seen at such a pin in any run here (one at 0 and 48 nm, three
at 24 nm).

``markers.py`` stops on a report whose marker boxes are printed with spaces
inside the brackets, as one report of a single-iteration route was. The routes
of the probe and of the top never printed them so.

The top takes ``strap_pullback m4_band keepout`` with the floorplan (commits
``8fc1ca9`` and ``9754816``) and ``m5_pair_track`` just before detailed
routing (``45d9f60``), where it leaves placement unchanged:
``runs/top_strip_and_pins.rst`` gives its counts.
