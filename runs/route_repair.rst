Global route repair
===================

The partition's global route stage repairs setup on the routes' wires before
detailed routing. On the layouts of release 1.1 it met one scan output endpoint
at -2.4 ps and resized 4,608 cells on its way to +13.4 ps, so the partition
held 33.7% SLVT cells before the recovery stage. The same happened on the
layouts of ``1a44956`` (``make gds-cpnc_bank views gds-cpnc PNR_THREADS=4
THREADS=4``):

.. code-block:: none

      Iter | Resized | WNS    | TNS  | Viol | Worst
         0 |       0 |  5.432 |  0.0 |    0 | u_corrector.g_lane[6]...hm[9]
        1s |    3723 | 10.337 | -1.8 |    1 | scan_out[0]
     final |    5386 | 14.632 |  0.0 |    0 | ...center_term[10]
   Resized 5386 instances: 724 up, 0 up match, 437 down, 4225 VT

Cause
-----

Before detailed routing the router's repair sizes every cell of the design
together, for slack and area, as soon as an endpoint misses its aim. Most of
the cells that it touches are on paths that meet, and most of the changes are
swaps to a lower threshold voltage. Its log says so, and names the option that
keeps the repair to the cells of failing paths
(``tools/README.rst``).

Fix
---

``flow/global_route.tcl`` adds a list of the router's own options to the
stage's setup repair, empty unless ``tools/pnr_options.tcl`` sets it, and the
make include now sets it to that option. The top's global route stage takes it
too. The clock tree stage's repair still sizes the whole design, but on the
partition it lowers the SLVT share (26.9% after placement, 22.4% after the
tree on ``9c451fe``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (run)
     - before
     - after
   * - cells resized in the stage's setup repair
     - 5,386
     - 38
   * - SLVT before the recovery stage
     - 24.7%
     - 19.4%
   * - setup at SS after the ECO stage
     - +17.7 ps
     - +17.3 ps
   * - hold at FF after the ECO stage
     - +16.5 ps
     - +17.5 ps

Both columns ran the global route, route and ECO stages from the same clock
tree database of ``1a44956``, with the stage's script as committed there and
with the option added (``ccd7166``), four threads each. The first repeated
the figures of the make run exactly. With the constraints of ``9c451fe``, which
also change the partition's timing, the whole flow gave 22.3% SLVT before the
recovery stage and 10.7% after it, against 24.7% and 14.1% on ``1a44956``.

Not checked
-----------

- Sign-off's whole run, ``make checks`` and the equivalence check were not run
  on these layouts. The repair with the option rebuilt one cone of logic less
  than before, so the equivalence check should see no new kind of change.
