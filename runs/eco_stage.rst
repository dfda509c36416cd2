ECO stage on the routed database
================================

Each level gets an ECO stage between detailed routing and the final stage.
``flow/eco.tcl`` reads ``7_route.odb`` and writes ``8_eco.odb`` and
``8_eco.def``, and ``flow/<level>/eco.tcl`` holds the level's settings. The
make rules are in ``mk/eco.mk``, which runs the stage on four threads.

What the stage does
-------------------

The stage loads both corners and reads the constraints with the tree built
once for each sign-off mode (``SIGNOFF_MODE`` set to ``func`` and then
``shift``). The functional mode keeps the scenes ``ss`` and ``ff`` of the
flow's corners, and the shift mode gets ``ss_shift`` and ``ff_shift``. The
routed wires are extracted with ``-for_timing``, so that every scene is timed
on them. The router's markers are counted by ``detailed_route -check_only``,
and a marker within the halo of an SRAM or a partition is counted as one at a
block.

Nothing is changed when every scene meets its setup and hold margins, no pin
breaks a slew, load or fanout limit and the router reports no marker. The
routed database is then copied to ``8_eco.odb`` and ``8_eco.def`` and the log
says so. Otherwise an incremental global route is opened, and
``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` run
where they are needed, with ``-skip_cell_moves``. Hold repair still shifts
some neighbours to make room for its buffers, and a locked cell is never
resized, so cells are locked only after the repair. Every cell that kept its
master is put back where it was and locked, so that ``detailed_placement``
moves new and resized cells alone. The nets of new, resized and removed
cells, and of cells whose pins changed nets, lose their wires. The global
route is closed and ``detailed_route`` runs with the level's route settings.
A pass of the router on markers alone is kept only if it leaves fewer
markers than it found. The log lists each cell added, resized, moved and
removed, each net routed again, the markers and the limit violations before
and after, and the setup and hold slack of every scene before and after.

.. list-table:: Settings
   :header-rows: 1

   * - level
     - modes
     - setup margin (ps)
     - hold margin (ps)
     - block halo for markers (um)
     - router calls, time limit
   * - partition
     - func, shift
     - 0
     - 6
     - 1.0
     - 1, 600 s
   * - top
     - func, shift
     - 0
     - 0
     - 1.0
     - 2, 1,200 s

The partition keeps 6 ps of hold in hand, because the top's flat timing
reads hold inside a partition up to 6 ps worse than the partition alone.
``FLOW_ECO_SETUP_MARGIN`` and ``FLOW_ECO_HOLD_MARGIN`` override the margins
for a trial.

Runs
----

The routed databases of both levels, built by the scripts of commit
``ec34f64`` (unchanged through ``4c8c78d``), were copied to a trial folder
and the stage of commit ``e36dd5a`` was run on the copies with the
Makefile's settings and four threads. Run time is the wall time of the whole
stage. The ``hold 30``, ``setup 30`` and ``hold 15`` runs raised a margin
through the variables above, so that the repair and reroute path was run on
both levels. The top's slack includes SRAM paths on the SRAM's typical-only
model, derated by 10%, so the top's figures are estimates wherever an SRAM
path binds. The worst setup path of the top ends in the configuration parser
(``u_config.u_parser.in_ready``), with no SRAM on it.

.. list-table::
   :header-rows: 1

   * - level, run
     - run time
     - cells added, resized
     - nets routed again
     - markers (at blocks)
     - setup at SS (ps)
     - hold at FF (ps)
   * - partition, as set
     - 6 s
     - 0, 0 (copy)
     - 0
     - 0 to 0
     - +20.9
     - +21.8
   * - top, as set
     - 21 s
     - 0, 0
     - 0
     - 2,561 (1,892) to 2,351 (1,890)
     - +6.0 to +5.7
     - +10.0 to +10.0
   * - partition, hold 30
     - 12 s
     - 1,327, 300
     - 5,440
     - 0 to 0
     - +20.9 to +9.4
     - +21.8 to +28.5
   * - partition, setup 30
     - 11 s
     - 5, 77
     - 364
     - 0 to 0
     - +20.9 to +21.3
     - +21.8 to +21.7
   * - top, hold 15
     - 27 s
     - 562, 13
     - 2,806
     - 2,561 (1,892) to 2,528 (1,893)
     - +6.0 to +2.9
     - +10.0 to +14.9

The slack is the worst over both modes. At SS the functional mode binds on
both levels. At FF the two modes gave the same worst hold slack on both
levels. No level had a slew, load or fanout violation before or after, and no
cell that kept its master moved. The partition as set has nothing to repair,
and its ``8_eco.odb`` and ``8_eco.def`` are byte copies of the routed ones:

.. code-block:: none

   eco: as routed, 0 router markers (0 at blocks), 0 slew, load and fanout violations
   eco: as routed, ss (func mode) setup 20.9 ps, hold 49.7 ps
   eco: as routed, ff (func mode) setup 122.2 ps, hold 21.8 ps
   eco: as routed, ss_shift (shift mode) setup 140.0 ps, hold 49.7 ps
   eco: as routed, ff_shift (shift mode) setup 367.2 ps, hold 21.8 ps
   eco: nothing to repair (setup margin 0 ps, hold margin 6 ps); the routed database is written unchanged

The top meets timing in both modes, so its stage is a pass of the router on
the markers alone:

.. code-block:: none

   eco: router markers 2561 (1892 at blocks) before, 2351 (1890 at blocks) after
   eco: ss        setup     6.0 ps before,     5.7 after; hold    21.3 ps before,    21.3 after
   eco: ff        setup   135.9 ps before,   135.9 after; hold    10.0 ps before,    10.0 after

Router markers at the top
-------------------------

Of the 2,561 markers in the top's routed database, 1,891 lie within 1 um of an
SRAM, in its pin rows, and 1 at a partition's north pins. The other 669 lie
in the strip, most of them end-of-line and spacing markers on M2 and M4. The
first of the ECO's two router calls took the strip's markers from 669 to 461
(M2 end-of-line keep-out 226 to 142, M2 end-of-line spacing 108 to 71, M4
end-of-line keep-out 85 to 68) and left the SRAMs' pin rows at 1,890. The
second call gained nothing, and the router put the first call's wiring back.
Both calls took about 8 s. A second run of the stage gave the same counts. With
562 hold buffers to wire (run ``hold 15``), the same two calls left 635 in the
strip and 1,893 at the blocks. The pin rows hold what the kit's pin shapes
force and no ECO route changes them. The strip's count has moved between 402
and 1,642 from one full route to the next, so the fall to 461 is one result,
not a settled gain.

Timing of the final stage
-------------------------

The final stage reports the top at +55.3 ps of setup and -14.4 ps of hold,
the hold on ``u_bank1/scan_in[0]``. Its ``extract_parasitics`` runs without
``-for_timing``, and the router then notes that timing sees none of the
extracted wires (LPN-0014), so those figures are not timed on them. The same
routed top, in the flow's own mode and extracted with ``-for_timing``, reads
+6.0 ps of setup and +10.0 ps of hold, with ``u_bank1/scan_in[0]`` at
+39.4 ps, as in both sign-off modes. The partition reads +29.6 ps and
+2.2 ps in the final stage's way, against +20.9 ps and +21.8 ps on extracted
wires. ``flow/views.tcl`` extracts in the same way, so the partition's timing
views are not written from extracted wires either.

Not run or not checked
----------------------

- Sign-off was not run on any ``8_eco`` layout, and the top's layout after
  the ECO's route has not been through DRC or LVS.
- The final stage was run on ``8_eco.odb`` only as a copy of
  ``flow/final.tcl`` with the database's name changed (partition ``hold 30``
  and top as set, both to the end). The make rules were checked with
  ``make -n`` alone.
- A pin without access (DRT-1231) never occurred, so the stage's second
  route of such a pin's net has not run. ``repair_design`` has not run
  either, since no run had a limit violation.
- Hold repair at the top took 562 buffers to raise 172 endpoints by 5 ps. No
  cheaper mend was tried.
- Setup repair on extracted wires gained 0.4 ps against a 30 ps aim on the
  partition, because its steps gained less than their area cost.

In the flow
-----------

From commit ``74deecd`` the ECO stage stands between routing and the final
stage in ``make``, on the flow's eight threads, and the final stage and the
partition's timing views read back the extracted wires from SPEF before they
time anything. The stage takes the router's markers from the route's own
report. From ``5e25b1c`` it also takes the wires off the nets of markers away
from the blocks before its router pass, so that the router draws those nets
again whole. From ``9754816`` it writes the ten worst setup and hold paths of
each mode and corner (``reports/eco_worst_{setup,hold}_<scene>.rpt``).

On the layouts of ``9754816`` (``make gds-cpnc_bank views gds-cpnc``, the
stage's log lines):

.. code-block:: none

   cpnc_bank:
   eco: as routed, 0 router markers (0 at blocks), 0 slew, load and fanout violations
   eco: as routed, ss (func mode) setup 20.9 ps, hold 49.7 ps
   eco: as routed, ff (func mode) setup 122.2 ps, hold 21.8 ps
   eco: nothing to repair (setup margin 0 ps, hold margin 6 ps); the routed database is written unchanged
   cpnc:
   eco: as routed, 1594 router markers (1594 at blocks), 0 slew, load and fanout violations
   eco: as routed, ss (func mode) setup 14.7 ps, hold 25.9 ps
   eco: as routed, ff (func mode) setup 135.5 ps, hold 9.0 ps
   eco: 0 nets of router markers away from the blocks lose their wires:
   eco: no cell changed, and the router left 1594 markers of 1594; the routed database is written unchanged

On the layout of ``5e25b1c``, where three markers stood in the strip, the
stage took the wires off their two nets and routed them again: the strip kept
one marker, and the SRAMs' pin rows rose from 1,892 to 1,907, so the stage
kept the routed database. On ``8fc1ca9`` it rerouted the one net of the
strip's last marker, which left 1,595 markers for 1,596, and kept that route.
On ``4ecc87a`` and ``45d9f60`` the stage's router pass left 1,036 and 836
markers, as routed, and it kept the routed database. Every marker left lies in
the SRAMs' pin rows (``runs/sram_probe.rst``), where the stage's router pass
changes nothing.
