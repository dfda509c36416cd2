Worst endpoint by class
=======================

The partition's sign-off setup figure of release 1.2, +2.3 ps, is the check of
a scan input, ``scan_in[2]`` into ``u_estimator.est_tone_c[3]/SI``, in the
functional mode, where ``scan_en`` is held low. It therefore says nothing of
the functional paths. ``make path-classes`` gives the worst setup endpoint at
SS and the worst hold endpoint at FF of each class at each level, in the
functional mode:

- functional data pins: the D pins of flops, the inputs of the SRAMs and, at
  the top, of the partitions, and the enables of the clock gates,
- scan data pins: the SI pins of scan flops and, at the top, the partitions'
  scan inputs,
- output ports.

Scan enables, which the mode holds, and asynchronous resets are left out.
``flow/path_classes.tcl`` reads a level's final database, its SPEF from the
flow's extraction and the constraints of the mode, with the partition's
abstract and timing view at the top, in one session at SS and one at FF.
``scripts/path_classes.py`` writes ``build/<level>/reports/path_classes.rpt``
and fails on a class without a timed endpoint or on a report it can't read.

Layouts
-------

The build of this working copy did not hold the layouts of ``d1600df``. Every
stage of its partition had been run with the partition constraints of
``7db5625``, before the ``core_gclk`` window was widened, and its sign-off
output gave the figures of ``ec73cf1`` (+5.0 and +13.6 ps). Both levels were
therefore laid out again on ``f3a1762``, whose flow inputs are those of
``d1600df``, with ``make final-cpnc PNR_THREADS=4 THREADS=4`` in about 20
minutes. Sign-off's timing on the new layouts (``signoff run
signoff/<level>.toml --only slack``, on four cores) gave the release's
figures exactly: partition setup +2.3 ps and hold +9.4 ps, top setup +20.7 ps
and hold +8.5 ps. ``make path-classes PNR_THREADS=4`` then timed both levels
in about 15 seconds.

Figures
-------

The slack figures come from the flow's extraction, not sign-off's, and are
compared with sign-off below.

.. list-table:: Partition ``cpnc_bank``
   :header-rows: 1
   :widths: 9 17 9 9 56

   * - check
     - class
     - endpoints
     - slack (ps)
     - worst endpoint, from
   * - setup, SS
     - functional data
     - 2,894
     - +7.4
     - ``u_corrector.g_lane[0].u_lane.result[4]/D``, from
       ``g_four_taps.xk[0]`` of the same lane
   * - setup, SS
     - scan data
     - 2,878
     - +3.6
     - ``u_corrector.valid[4]/SI``, from ``scan_in[3]``
   * - setup, SS
     - output ports
     - 171
     - +6.4
     - ``scan_out[1]``, from ``u_corrector.g_lane[4].u_lane.g_four_taps.samples_q1[4]``
   * - hold, FF
     - functional data
     - 2,887
     - +20.5
     - ``u_corrector.corrections[77]/D``, from ``cor_data[77]``
   * - hold, FF
     - scan data
     - 2,878
     - +11.3
     - ``u_corrector.g_lane[0].u_lane.g_four_taps.samples_q2[5]/SI``, from
       ``scan_in[1]``
   * - hold, FF
     - output ports
     - 171
     - -1.2
     - ``scan_out[2]``, from ``u_corrector.samples[55]``

.. list-table:: Top ``cpnc``
   :header-rows: 1
   :widths: 9 17 9 9 56

   * - check
     - class
     - endpoints
     - slack (ps)
     - worst endpoint, from
   * - setup, SS
     - functional data
     - 5,146
     - +14.2
     - ``u_interpolator.cor_data[99]/D``, from ``u_interpolator.step[1][5]``
   * - setup, SS
     - scan data
     - 3,144
     - +39.1
     - ``u_bank3/scan_in[1]``, from ``scan_in[13]``
   * - setup, SS
     - output ports
     - 311
     - +39.2
     - ``scan_out[8]``, from ``u_bank2``
   * - hold, FF
     - functional data
     - 5,142
     - +18.2
     - ``u_interpolator.cor_tone_c[20]/D``, from ``u_interpolator.tone_c_4[2][4]``
   * - hold, FF
     - scan data
     - 3,144
     - +8.8
     - ``u_interpolator.tone_c_3[2][2]/SI``, from ``u_interpolator.candidate[1][0]``
   * - hold, FF
     - output ports
     - 311
     - +54.9
     - ``cfg_out_data[12]``, from ``u_config.u_output.out_data[12]``

Every partition pin of the top is counted once: its inputs among the
functional or scan data pins, its outputs as the start of a path. The
partition's own flops are seen at the top only through its timing view.

Against sign-off
----------------

Sign-off's timing of the same layouts (``build/signoff/<level>/report.json``
and its timing reports) names the endpoint of each of its worst figures for
setup, hold, output setup and output hold, and lists the five worst paths of
each clock group. On those endpoints:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - endpoint
     - flow (ps)
     - sign-off (ps)
     - difference
   * - partition setup, ``est_tone_c[3]/SI`` from ``scan_in[2]``
     - +3.8
     - +2.3
     - +1.5
   * - partition setup, ``g_lane[4]...h0[10]/D``
     - +8.5
     - +15.2
     - -6.7
   * - partition setup, ``scan_out[1]``
     - +6.4
     - +30.4
     - -24.0
   * - partition hold, ``samples_q2[5]/SI`` from ``scan_in[1]``
     - +11.3
     - +12.3
     - -1.0
   * - partition hold, ``corrections[77]/D`` from ``cor_data[77]``
     - +20.5
     - +19.9
     - +0.6
   * - partition hold, ``scan_out[2]``
     - -1.2
     - +9.4
     - -10.6
   * - top setup, ``candidate[2][8]/D``
     - +15.0
     - +20.7
     - -5.7
   * - top setup, ``scan_out[8]``
     - +39.2
     - +37.2
     - +2.0
   * - top hold, ``tone_c_3[2][2]/SI``
     - +8.8
     - +8.5
     - +0.3
   * - top hold, ``cfg_out_data[12]``
     - +54.9
     - +75.3
     - -20.4

Scan paths and paths from input ports agree within 1.5 ps. Paths through
the corrector's and the interpolator's logic read 6 to 7 ps worse in the
flow, because of its extraction. The partition's ``h0[10]`` path reads +8.5 ps
on the flow's SPEF and +14.9 ps on sign-off's SPEF in the same session of the
router's timer, against +15.2 ps in sign-off.

Output ports differ by up to 24 ps, and not through the wires. Both timers
refer an output's budget to the register whose clock arrival lies nearest
the mean, but they place its clock edge differently on the capture side. For
``scan_out[1]`` the router's timer takes 136.9 ps from the core clock's edge
(``u_capture.read_data[34]``), even on sign-off's SPEF, where sign-off takes
159.0 ps (``u_capture.u_write_gray_sync.stage2[0]``). The flow's -1.2 ps on
``scan_out[2]`` is therefore no miss of sign-off, which reads +9.4 ps there.

The flow's figures hold for comparing classes and layouts with each other.
For a margin, sign-off's figure stands, and no class reads below zero there.

Checks of the run
-----------------

``make path-classes-demo`` copies the partition's class reports, takes the
scan class's setup endpoints out of one copy and makes one slack unreadable
in another. The summary fails on both:

.. code-block:: none

   path-classes-demo: empty: FAIL scan pins have no timed setup endpoint
   path-classes-demo: unreadable: FAIL build/path_classes_demo/unreadable/scan_setup_ends.rpt: can't read the line
     'u_capture.entry_data[232]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  938.72  860.81   n/a (MET)'

The script reads the SPEF before the constraints, as sign-off does, because
the constraints choose the reference register of the ports when they are
read. ``flow/final.tcl`` reads them the other way round, which moved an
output's slack on the partition by about 1 ps.

Not checked
-----------

The typical corner and the shift mode were not reported, nor recovery and
removal of the asynchronous resets. The top is timed with the partition's
timing view, not flat. The sign-off comparison rests on the endpoints that
sign-off names, since its reports list the five worst paths of each clock
group only, so the worst functional endpoint at sign-off may differ from the
one listed.

Release 1.3
-----------

``make path-classes`` on the layouts of ``76f1ab1`` (flow's extraction,
functional mode; setup at SS, hold at FF, in ps):

.. list-table::
   :header-rows: 1

   * - level
     - check
     - functional data
     - scan data
     - output ports
   * - partition
     - setup
     - +6.0
     - +25.8
     - -18.5 (timer reference; sign-off passes)
   * - partition
     - hold
     - +23.1
     - +10.4
     - +4.5
   * - top
     - setup
     - +14.0
     - +61.2
     - +50.1
   * - top
     - hold
     - +21.6
     - +8.9
     - +51.4

The scan input of chain 2, the partition's worst sign-off path in 1.2 and in
the first build of 1.3, is no longer its worst class: its LVT buffers leave
the scan data pins at +25.8 ps, and in the flow's timing the worst setup of
a data pin is now a corrector path.
