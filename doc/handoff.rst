Hand-off
========

Cantilever-PNC is handed to chip integration as two levels: the partition
``cpnc_bank``, placed four times, and the block ``cpnc``, which holds the four
partitions and the four SRAMs. ``make handoff`` writes one folder for each
level, ``build/handoff/cpnc_bank`` and ``build/handoff/cpnc``, from the routed
and filled databases ``build/<level>/final.odb``. It rebuilds no layout. The
figures in this chapter were measured by ``make handoff`` in the release
run of commit ``d1600df`` (release 1.2). The top is handed off from its best routed database and is not
signed off (see the README).

``make handoff-eco3`` writes the same two folders for release 1.3.3 under
``build/handoff/release_1.3.3``: the partition from its changed database
``build/cpnc_bank_eco3/final.odb``, with ``constraints/cpnc_bank_eco3.sdc``
read after the partition's constraints, and the top from release 1.3.2's
database (``build/cpnc_eco3``, a byte copy) on the changed partition's views.
Its GDS files carry the digests of the release notes. On commit ``44b50ab``
both folders passed every check: the model checks differ from the layout by
at most 0.59 ps for the partition (``out_data[7]`` at SS) and 1.40 ps for the
top (``scan_in[16]`` at FF), and both modes' constraints read back with no
difference.

``make handoff-eco4`` writes the folders of release 1.3.4, the release to
integrate, under ``build/handoff/release_1.3.4``. The top comes from its own
run of the flow (``build/eco4_flow/cpnc/final.odb``) on release 1.3.3's
partition views, and the partition's folder is release 1.3.3's, copied and
compared file by file. The top's pins, ports and outline are release 1.3's.
On commit ``9e86ca7`` the top's model checks differ from the layout by at
most 2.04 ps (``scan_in[16]`` at FF), both modes' constraints read back with
no difference, and the top's GDS carries the digest of the release notes.

Files
-----

Every file name starts with the level's name. The corners are the ASAP7
corners SS (0.63 V, 100 C), TT and FF. The SRAM's Liberty has one typical
view, which the top's constraints derate by 10% at every corner.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - file
     - content
     - made by
   * - ``<level>.gds``
     - the layout, the cells' layouts merged in; the SRAMs are empty cells
     - a copy of ``build/<level>/final.gds`` (the flow's GDS merge); the
       top's includes the partition's GDS
   * - ``<level>.v``
     - the routed netlist, fill and taps included
     - a copy of ``build/<level>/final.v`` of the final stage
   * - ``<level>.lef``
     - abstract at the outline: signal pins, an obstruction over the outline
       on every layer in use, and the supply pins ``VDD`` and ``VSS`` (M5
       straps on the partition, M9 straps on the top)
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session of
       ``flow/views.tcl``
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty timing model of the functional mode at one corner
     - ``flow/views.tcl``, one corner a session on the routed layout extracted
       at that corner, from a copy of the level's constraints without the
       ``set_driving_cell`` lines
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the level's own nets, extracted with that corner's
       libraries loaded
     - ``extract_parasitics`` and ``write_spef`` in the session that wrote
       the corner's model
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of the functional and the shift mode as plain SDC, every
       value resolved to a number
     - ``flow/handoff_sdc.tcl``: ``write_sdc`` after the level's own
       constraints were read in that mode on the routed netlist
   * - ``reports/model_<corner>.rpt``
     - the model check at that corner
     - ``flow/handoff_ports.tcl`` and ``scripts/handoff_model.py``
   * - ``reports/sdc_<mode>.rpt``
     - the lint and the read-back of that mode's SDC
     - ``flow/handoff_sdc.tcl`` and ``scripts/handoff_sdc.py``
   * - ``manifest.json``
     - size and sha256 of every file above, the commit of the checkout
       (``unknown`` outside a git checkout, with ``modified_files`` set when
       tracked files differ from it), the run, the time and the router's
       version
     - ``scripts/handoff_manifest.py``

The partition's models, abstract and SPEF are the views in
``build/cpnc_bank/views``, copied in unchanged. They are the views that the
top was built and timed on. The top's views are written by the same script
into ``build/cpnc/views``, and each corner's session reads the partition's
model of that corner. The top's SPEF holds the top's nets alone, so flat
timing of the block reads each partition's SPEF as well, with
``read_spef -path u_bank<b>``.

The models leave out path exceptions with ``-through`` or ``-to`` (the
router's model writer says so). Both levels use such exceptions only between
their own registers and, at the top, for the bound of 150 ps from each
``bank_rst_n<b>`` to its partition. The models therefore carry every port
budget but those of the asynchronous resets, which stand in the handed-off
SDC (see the model check below).

Spare cells
-----------

Both levels carry spare cells for changes in the metal layers alone. The
spares stage (``flow/spares.tcl``, with the level's settings in
``flow/<level>/spares.tcl``) adds them after global placement, in clusters on a
regular grid over the level's standard-cell area, so that no point of that
area lies more than 25 um (Manhattan) from a cluster centre. The partition has
3 x 4 clusters. The top has 12 in one row along its strip, and the westernmost
falls inside the configuration unit's fence, where it holds the gates twice
and five flops on ``core_clk``, which clocks that unit.

.. list-table:: One cluster
   :header-rows: 1

   * - cells
     - count
   * - INVx2, BUFx2 (RVT)
     - 3, 2
   * - BUFx4 (LVT)
     - 2
   * - NAND2xp5, NOR2xp33
     - 3, 3
   * - AND2x2, OR2x2, AOI21xp5, OAI21xp5, OAI22xp5, XOR2xp5, XNOR2xp5
     - 1 each
   * - AOI22xp5, which serves as a multiplexer with an inverter
     - 2
   * - TIELOx1, which ties every input of the cluster low
     - 1
   * - SDFHx1, one on each clock whose flops already stand in the cluster's
       part of the area (partition: ``core_gclk`` always, ``core_clk`` and
       ``bank_clk`` where theirs are; top: ``core_clk`` and the top's gated
       clock where theirs are)
     - 0 to 3

``doc/spares_cpnc_bank.rst`` and ``doc/spares_cpnc.rst`` list every spare by
name, cell, place and cluster. ``make spare-tables`` writes them from the
final layout and fails if a spare has lost its master, is gone or has moved
more than 8 um from where the spares stage put it. The gates, tie cells and tie
nets are dont_touch, and the database refuses to change their pins (ODB-0370,
ODB-0373), so an ECO script clears the mark on the cell and on its tie net
before it connects a spare. The spare flops are clocked by their domain's tree
and stand inside a scan chain, never at its end: a flop taken up by an ECO
gets a new D and keeps SE on ``scan_en`` and QN on the next flop's SI.

Model check
-----------

Each model is checked against the layout that it was written from, at its
corner. The layout is timed flat, from ``final.odb`` with the corner's SPEF.
The model is timed as the one cell of a wrapper netlist that has the layout's
ports. Both runs read the same port constraints, derived from the level's
functional SDC by ``handoff_sdc.py ports``. They keep the clocks, uncertainty,
derates, driving cells, loads, case analysis, port delays and the exceptions
between ports, and drop every command that names an inner pin. A port delay
loses its reference pin, because the model has no inner pins, so it counts
from the clock port in both runs. For every port the check compares the worst
setup and the worst hold slack of the paths through it. For an input the
difference is that of the required times at the registers, and for an output
that of the arrival after the clock, since the port's own delay and driver are
the same in both runs.

The check fails where any difference exceeds 5 ps, where a port is timed in
one run only, or where a table has a line that it cannot parse. The partition
meets setup at SS with 2 ps to spare, so a model error above 5 ps could hide a
miss that flat timing shows.

Two kinds of slack are not compared and are listed in every report with both
values. A clock port's slack is that of the level's own register paths, which
a model leaves out. The setup of an asynchronous reset (``bank_rst_n`` in the
partition, ``core_rst_n`` at the top) is bounded by
``set_max_delay -ignore_clock_latency``, and a Liberty check holds the clock
latency in its value, so the model reads that bound 96 ps (partition) and
261 ps (top) looser at SS. These bounds stand in the handed-off SDC of each
level. Ports without any timed path in both runs are counted: ``scan_en``,
held by case analysis, the resets' hold, and at the top the four
``bank_rst_n<b>``, whose only bound ends at a partition pin.

.. list-table:: Largest difference between model and layout, functional mode
   :header-rows: 1

   * - level
     - corner
     - slacks compared
     - largest difference (ps)
     - where
   * - partition
     - SS
     - 1,198
     - 0.67
     - ``scan_out[0]`` setup
   * - partition
     - TT
     - 1,198
     - 0.54
     - ``scan_out[0]`` setup
   * - partition
     - FF
     - 1,198
     - 0.43
     - ``scan_out[0]`` setup
   * - top
     - SS
     - 1,250
     - 1.61 (estimate)
     - ``scan_in[19]`` setup
   * - top
     - TT
     - 1,250
     - 1.59 (estimate)
     - ``scan_in[19]`` setup
   * - top
     - FF
     - 1,250
     - 1.77 (estimate)
     - ``scan_in[19]`` setup

The top's figures are estimates, because its timing includes the SRAMs on
their typical-only model. ``make handoff-check-demo`` shows that the check
fails on a wrong model. It adds 50 ps to the late clock-to-output tables of
``act`` in a copy of the partition's SS model and runs the check on the copy,
which must fail at ``act``:

.. code-block:: none

   act                      setup      -49.25    -101.99      52.74
   largest difference: 52.74 ps (act setup), tolerance 5 ps: FAIL
   handoff-check-demo: the check failed on the doctored model at act, as it must

The difference is 52.5 ps from the table and the late derate of 5%, which
applies to the model's arcs as to any cell's, and 0.24 ps more, within the
unchanged model's largest difference of 0.67 ps.

Constraints
-----------

The level's own constraints choose the mode from ``SIGNOFF_MODE``, use Tcl
variables and conditions, and count the core-side port budgets from the
register nearest the mean clock arrival. ``flow/handoff_sdc.tcl`` reads them
on the routed netlist with the SS libraries (at the top with the partition's
SS model), in each mode with the trees taken as built, and writes them with
``write_sdc``. The written file holds the clocks with their uncertainty and
propagation, the derates, the port delays with their reference register, the
exceptions, the case analysis on ``scan_en``, and the drivers and loads, all
as numbers.

Each file is checked twice. ``scripts/handoff_sdc.py lint`` rejects a command
that is not SDC, a Tcl variable, the environment and any path of this
machine. A fresh session then reads only the netlist, the libraries and the
written file, and must report the same worst setup and hold slack and total
negative slack as the session that read the level's own constraints, within
0.1 ps. Both sessions time the netlist without wires, so the slacks below test
the constraints and are no sign-off figures. ``tests/test_handoff_sdc.py``
runs the lint on a plain file and on one in the form of the level's own
constraints (``tests/cases/handoff``), which it must reject.

.. list-table:: Read-back at SS, netlist without wires
   :header-rows: 1

   * - level
     - mode
     - lint
     - worst setup (ps)
     - worst hold (ps)
     - largest difference (ps)
   * - partition
     - functional
     - 1,845 commands, clean
     - +12.20
     - +7.74
     - 0.0000
   * - partition
     - shift
     - 1,845 commands, clean
     - +242.37
     - +7.74
     - 0.0000
   * - top
     - functional
     - 1,920 commands, clean
     - +52.54 (estimate)
     - -8.05 (estimate)
     - 0.0000
   * - top
     - shift
     - 1,920 commands, clean
     - +120.06 (estimate)
     - -8.05 (estimate)
     - 0.0000

Without wires the top's worst hold path reads -8.0 ps (total -15.7 ps) in
both sessions. With the extracted wires sign-off's ``slack`` passes hold at
+8.5 ps, and flat timing of the block reads +8.5 ps at FF. The total negative setup slack was 0 in every session.
