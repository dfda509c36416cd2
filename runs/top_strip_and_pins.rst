Top closure: strip, configuration ports and SRAM pin rows
=========================================================

These runs took the top from the layout of ``ec34f64`` (whole run: 2,954
violations in sign-off's router check, 2,117 of them in the SRAMs' pin rows
and 833 in the strip near bank 0; 103 DRC markers; 130 LVS shorts; flat setup
-21.1 ps) to that of ``45d9f60``. Each layout was built by ``make`` from an
empty build folder or from the stage that changed, on eight threads, and the
flow's figures below come from the route's own report
(``reports/route_drc.rpt``) and the ECO stage's timing on extracted wires.
The SRAM has a typical view only, so every timing figure at its pins is an
estimate.

Strip near bank 0
-----------------

The global route of the layout of ``4c8c78d`` (that of ``ec34f64``) was read
layer by layer (``flow/congestion.tcl`` on its global-route DEF,
``scripts/congestion.py``). Over bank 0's ``raw_`` pins and SRAM 0's west part
(x = 30 to 40 um) the horizontal layers were full, while the strip's west end
was nearly empty:

.. list-table:: Mean usage of each layer in the strip (%)
   :header-rows: 1

   * - layer
     - x 30-40 um, ``4c8c78d``
     - x 30-40 um, ``4ecc87a``
     - x 0-16 um, ``4c8c78d``
     - x 0-16 um, ``4ecc87a``
     - whole strip, ``4c8c78d``
     - whole strip, ``4ecc87a``
   * - M2
     - 97.2
     - 68.1
     - 32.2
     - 74.0
     - 70.2
     - 67.5
   * - M3
     - 78.4
     - 59.4
     - 23.2
     - 57.4
     - 51.5
     - 49.7
   * - M4
     - 96.2
     - 54.4
     - 31.8
     - 56.0
     - 64.5
     - 59.4
   * - M5
     - 65.5
     - 40.4
     - 27.3
     - 32.0
     - 36.8
     - 34.0
   * - M6
     - 95.2
     - 32.4
     - 31.0
     - 30.7
     - 51.7
     - 44.9
   * - M7
     - 42.4
     - 23.1
     - 21.7
     - 21.7
     - 23.1
     - 22.1

The configuration fence ran from the core's west edge to x = 31.5 um over the
strip's full height, under SRAM 0 (x = 16.0 to 49.6 um) and up to its pin row.
The placer put the 320 configuration registers at the fence's east end, next
to their users, which is where bank 0's raw words rise to SRAM 0: the cell
density at x = 30 to 50 um was 88 to 89%, against 0 to 17% at x = 0 to 20 um.
The fence now ends at SRAM 0's west edge (commit ``abfc97b``). In two trials
on the RTL of ``ec34f64`` the strip's markers fell from 670 to 0; a trial that
only turned on routability-driven placement left the count unchanged and was
dropped.

With the configuration ports registered (below, commit ``f992dfa``) the unit
grew by 133 registers, and 54 markers appeared at x = 15 to 17 um, the
fence's new east edge. The fence held only the registers, whose names carry
``u_config``. Synthesis names the unit's gates by number, so they were placed
outside the fence, in a pile just east of it (74 to 87% of the row area at
x = 16 to 20 um). The floorplan now also fences every numbered gate that
drives only the unit's cells, taken back from the registers' inputs, 1,465 of
them (commit ``5e25b1c``). The strip kept 3 markers at x = 82 um, none near
the unit, and the soft keep-out at the SRAMs' pin edges (below) took the last.

.. list-table:: Router markers by place (route's report)
   :header-rows: 1

   * - layout
     - SRAM pin rows
     - strip
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``ec34f64``
     - 1,891
     - 670
     - +6.0
     - +10.0
   * - ``f992dfa``: fence to SRAM 0, ports registered
     - 1,890
     - 54
     - +13.7
     - +9.3
   * - ``5e25b1c``: the unit's gates fenced
     - 1,892
     - 3
     - +7.3
     - +9.8
   * - ``8fc1ca9``: straps held back, M4 band
     - 1,595
     - 1
     - +10.2
     - +9.9
   * - ``9754816``: soft keep-out
     - 1,594
     - 0
     - +14.7
     - +9.0
   * - ``4ecc87a``: the router's mender between its calls
     - 1,036
     - 0
     - +14.7
     - +9.0
   * - ``45d9f60``: one M5 track blocked at each close pin pair
     - 836
     - 0
     - +14.2
     - +8.8

The congestion pictures are ``doc/images/cpnc_congestion_before.png``
(``4c8c78d``) and ``doc/images/cpnc_congestion.png`` (``4ecc87a``, from
``make doc/images/cpnc_congestion.png``). The long words between bank 3 and
bank 0 were not moved to other layers, and the SRAMs were not moved, because
the strip routes without a marker as it is.

Configuration ports
-------------------

``runs/config_ports.rst`` records the change and its bench runs. On the layout
of ``4ecc87a`` the project's flat timing across both levels passes
(``make checks``): setup +11.6 ps at SS and hold +6.0 ps at FF in the
functional mode, where ``ec34f64`` gave -21.1 ps of setup on
``cfg_in_data[17]``. The worst setup paths at SS now start at
``cfg_out_ready``, which passes one gate to the output buffer's 34 enables.

SRAM pin rows
-------------

``runs/sram_probe.rst`` measures one SRAM alone: with the best access found it
keeps 349 markers, and every pin less than 72 nm from a supply pin end, 131 a
SRAM, keeps at least one. The top took the probe's arrangements: its M5
straps stand 0.144 um back from each pin edge, M4 is blocked for 1 um in
front of the pins (``8fc1ca9``), and cells are kept 4 um back by a soft
blockage (``9754816``). The pin rows fell from 1,892 markers to 1,594 (470,
470, 477 and 475 a SRAM to 395, 395, 402 and 402). Each pin beside a supply
pin then kept exactly one marker, its M4 spacing to that pin, as in the
probe, and no M5 marker was left.

The top still kept about 47 markers a SRAM more than the probe, all at the
ten pairs of neighbouring pins 48 and 72 nm from a supply pin end (for
example ``waddr_in[1]`` and ``waddr_in[0]``). At each such pair the 48 nm
pin's M4 patch ran west toward its neighbour and ended 11 nm from the
neighbour's patch, about six markers a pair; in the probe the same patch ran
east toward its own supply pin end, one marker. The vias, the M5 wires, the
grid, the blockages and the tracks at the pins were the same in both. The
difference came from the router's closing pass over small windows at the end
of a call: the probe's log shows it taking 399 markers to 349, and the top's
log has no such pass, since the call ends with markers in four pin rows. The
top's route now runs the router's mender between its two calls (``4ecc87a``,
``route_mend_command`` in the router's options). The mender's windows took
the pin rows from 1,594 markers to 1,036, and slack did not move. A second
mender call in a row gave 1,324 and was not kept.

.. list-table:: Pins of one SRAM by gap to the nearest supply pin end, markers a pin
   :header-rows: 1

   * - gap (um)
     - pins
     - probe
     - top, ``9754816``
     - top, ``4ecc87a``
     - top, ``45d9f60``
     - clean pins: probe, ``9754816``, ``4ecc87a``, ``45d9f60``
   * - 0
     - 78
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 0, 0, 0, 0
   * - 0.024
     - 27
     - 6.7
     - 6.6
     - 3.0
     - 3.0
     - 0, 0, 0, 0
   * - 0.048
     - 26
     - 3.5
     - 5.5
     - 2.9
     - 1.0
     - 0, 0, 0, 0
   * - 0.072
     - 27
     - 3.0
     - 4.3
     - 2.3
     - 0
     - 11, 1, 14.5, 27
   * - 0.096
     - 26
     - 3.8
     - 3.8
     - 1.0
     - 1.0
     - 1, 1, 1, 1
   * - 0.120
     - 26
     - 0
     - 0
     - 0
     - 0
     - 26, 26, 26, 26

The top's columns are the mean of its four SRAMs, the probe's is that of
``strap_pullback m4_band``, and a marker between two pins counts at both.
After the mender the route left 273, 273, 245 and 245 markers a SRAM, below
the probe's 349. Among them were 50 M4 shorts (16, 16, 9 and 9 a SRAM) and 50
V4 cut spacings, at pairs of neighbouring pins 144 nm apart that both end
near a supply pin on their outer sides (``runs/sram_probe.rst`` gives the
geometry): both pins stepped their vias one M5 track inward, 48 nm apart. One
M5 track beside the pin nearer its supply pin end is now blocked at each such
pair, 26 a SRAM, just before detailed routing (``45d9f60``,
``sram_route_arrangements``), so that only its neighbour steps. Added with the
floorplan instead, the blockages also moved placement and its repairs (840
markers, setup +11.3 ps), so they wait for routing, where placement stays
exactly as before.

The route now leaves 209 markers a SRAM, all M4 spacing to a supply pin end
or between a close pin and its neighbour: every pin 72 nm from a supply pin
end is clean, and each pin closer than that keeps exactly the fewest markers
seen at such a pin in any probe or top run (one at 0 and 48 nm, three at
24 nm). Counting what each of those pins cannot avoid gives about 211 a SRAM,
reasoned and not measured. These items were tried on the probe or the top and
changed nothing: routing without timing, the close pins' nets routed first,
another router seed, vias only on M4 at the pins, the guides moved by 240 nm,
the probe's window moved to the top's routing-grid phase, and access stubs
drawn before routing (the router removed them).

Whole run
---------

``signoff run signoff/cpnc.toml -j 8`` on the layout of ``45d9f60`` (commit
``b23e991``, after a run with ``--record`` on ``45d9f60`` that wrote the
top's figures and showed the DRC and LVS rows of ``signoff/pending`` empty):

.. code-block:: none

   OPEN  routing      4 of 7 items passed
         fail rules/Corner_Spacing/M4: 108 ... VDD and _04058_ at 117.055 128.532 um ...
         fail rules/Lef58SpacingEndOfLine/M4: 108 ...
         fail rules/Metal_Spacing/M4: 620 ...
   SIGNOFF OPEN cpnc (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, rebuilt, faults

All 836 violations of sign-off's router check lie at y = 128.5 um, the SRAMs'
pin edge, 209 a SRAM. LVS finds no short and no open, and DRC no marker on
the windows it ran. Slack passes with setup +19.7 ps at SS and hold +8.9 ps
at FF, the static drop is 2.24% (estimate), and ``record`` compares the run
with the top's row in ``runs/signoff.csv``. On ``4ecc87a`` the same run had
found 1,036 violations, 5 DRC markers and 50 LVS shorts, all at the pin
edge. The partition, unchanged bit for bit since the layout of ``9754816``,
gave ``SIGNOFF PASS`` on ``697aa1e`` (setup +19.1 ps, hold +20.1 ps).

Not run or not checked
----------------------

- The top's DRC deck ran on 76 of the die's 378 windows, as sign-off draws
  them; the other windows were not checked.
- The congestion figures come from the viewer's own global route of the
  placed DEF with the flow's layers and reserve, not from the flow's route.
  The global routes of ``4ecc87a`` and ``45d9f60`` are that of ``9754816``.
- The mender runs only between the routing stage's calls. The ECO stage's
  own router pass does not run it, and no ECO that changes cells has run on
  a mended route.
