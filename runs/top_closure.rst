Top closure: drop, strip, port buffers and clock slew
=====================================================

These runs took the top from the layout of commit ``0da042b`` (M8 straps every
12.5 um) to that of commit ``6b70c11``. Each trial was a full rebuild of the
top from its floorplan in a work tree of its own, with the partition's views
unchanged, and was judged by ``signoff run signoff/cpnc.toml --only ...`` with
its own ``--out``. The run names below are those folders. The SRAM has a
typical view only, so every drop and SRAM path figure here is an estimate.

Static drop
-----------

The layout of ``0da042b`` was rebuilt and judged first (run ``ir_base``):

.. code-block:: none

   fail drop/VDD: 6.334 % (at most 2.5), 39.9 mV at u_deskew.u_sram3.u_macro (236.088, 129.46)
   fail drop/VSS: 3.1737 % (at most 2.5), 20 mV at u_deskew.u_sram1.u_macro (100.872, 129.46)

The analysis's voltage and current files were read around SRAM 3. The
strip's own cells stayed at 19.4 mV or less, and the SRAMs were 13 to 20 mV
below the cells next to them. The supply wires of the layout showed why: over
the SRAMs' row (y = 125.3 to 133.6 um) lay only the VSS M8 strap, at
y = 129.5 um, while the nearest VDD M8 strap was at y = 123.3 um. Each SRAM's
VDD current therefore left through three M7 straps (9 M6 to M7 via arrays and
no M7 to M8 via over the SRAM) and ran up to 9 um down M7, and then along M8
and M9 to a bumped strap. The current density file put 3.1 mA through a single
M6 to M7 array.

.. list-table::
   :header-rows: 1

   * - run
     - M8 and M9
     - VDD drop
     - VSS drop
   * - ``ir_base``
     - M8 1.6 um, each rail every 12.5 um, VDD beside the SRAM row
     - 6.33%
     - 3.17%
   * - ``ir_t1``
     - the same straps moved 3 um north, VDD over the row
     - 3.77%
     - 3.27%
   * - ``ir_t2``
     - M8 2.0 um with both rails over the row, 1 um apart; M9 2.0 um
     - 2.62%
     - 3.36%
   * - ``ir_t3``
     - M8 2.0 um, each rail every 6.25 um; M9 2.0 um
     - 2.17%
     - 2.04%

``ir_t1`` showed that most of the excess was the missing VDD strap. What
remained was the run along M8 and M9 to a bump, so ``ir_t3`` widened both
layers to their 2 um limit (the first try at 3 um stopped pdngen with
PDN-0107) and doubled the M8 straps, which also puts both rails over every
SRAM wherever the row lies. M8 and M9 carry no signals, so nothing is lost by
it. ``ir_t3`` went into commit ``8ead3a2``, and its drop stood unchanged in
later layouts (2.16% and 2.03% in run ``so_pdn``).

Strip utilization and routing
-----------------------------

The routed strip was 57.4% full against its 52% target, because the clock
tree, repair and hold buffers came after the strip was sized at placement. The
outline was made twelve rows (3.24 um) taller, 1.95:1 instead of 2:1, with the
partitions unchanged. The floorplan check then read 49.1% over the strip.

The router's report was sorted by place. About 1,900 violations lie in the
SRAMs' pin rows and the rest in the strip. In the pin rows the SRAM's signal
pins are 24 nm squares that stand 24 nm from the ends of its 96 nm supply
pins, where the technology's spacing table asks 72 nm from metal that wide, and
M4 may only run east to west on its tracks. A via onto such a pin puts router
metal next to the supply pin's end. In the layout of ``6b70c11`` every one of
the 236 SRAM pins (over the four SRAMs) whose span overlaps a supply pin has
a violation within 50 nm, and 250 of the 604 pins clear of them do. Where
these were read, the router had jogged along the pin row on M4 to reach a
free M5 track, or had come in from the north over the SRAM. The router stops a call once its new
starts no longer gain, which these fixed violations make it do early, so the
top now routes in two calls; the second cut the strip's violations from 948 to
612 in one trial. ``-spread_off_track`` changed nothing. The strip's count
moved between 402 and 1,642 from one trial to the next with no change near
the strip, so single trials were not read as gains or losses there.

.. list-table::
   :header-rows: 1

   * - layout
     - the router's own count (pin rows, strip)
     - strip utilization
   * - ``0da042b``
     - 2,435 (1,858, 554)
     - 57.4%
   * - ``8ead3a2``, M8 every 6.25 um, two routing calls
     - 2,392 (1,854, 524)
     - 57.4%
   * - ``6b70c11``, strip 12 rows taller, port and SRAM clock buffers
     - 2,475 (1,918, 557)
     - 49.1%

Port buffers
------------

Sign-off's ``electrical`` asks for a buffer at every port, and the 267 south
ports ran straight into the partitions. Four tries were made:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``so_p1``
     - every port through the flow's port buffering, no rows under the partitions
     - buffers stood in the strip; ``cfg_in_data[8]`` setup -51 ps,
       ``scan_out[12]`` output setup -81 ps
   * - ``so_p4``
     - five rows under each partition, the south buffers placed there by hand
     - the placer also spread 17 interpolator registers, 11 output
       registers and 190 other cells into those rows; setup -45 ps
   * - ``so_p4b``
     - as ``so_p4``, with the flow's configuration budget 80 ps tighter
     - 8,698 router violations, setup -94 ps
   * - ``so_p7``
     - as ``so_p4``, the rows fenced for the port buffers alone, and the
       other ports wired straight to a partition buffered beside their pin
     - ``electrical`` and ``slack`` pass (setup +3.6 ps)

The fence is an exclusive region over the rows under the partitions, and the
buffers join its group when they are inserted. A last row stays empty under
each partition for the wires into its pins. ``so_p7``'s changes went into
commit ``6b70c11``.

The configuration input paths are the tightest of the top. Six gates of the
parser follow the port's buffer, within a 490 ps input budget. The flow times
them from a reference register that, with both corners loaded, sits between
the corners' mean arrivals (193 ps at SS against sign-off's 256 ps mean), so
the flow reads these paths about 60 ps better than sign-off does. Two tries to
time the flow's inputs from each corner's own mean (runs ``so_u2`` and
``so_p6``) made the layout worse (setup -147 and -116 ps), and were dropped.
The paths pass in the committed layout by 4.7 ps and remain a risk for any
later change near the configuration unit.

Clock slew at the registers
---------------------------

Sign-off's ``clocks`` read 67.4 ps of slew at TT on 110 register clock pins
(at most 60). The flow's own extraction put 121 ps at SS on one leaf net, and
its report showed the cause: the SRAMs' clock pins are moved onto the nearest
leaf after the tree is built, and an SRAM's pair loads 50 fF, five times the
leaf's 21 registers, on a BUFx6f.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst slew at TT, pins over 60 ps
   * - ``so_pdn``
     - none
     - 67.4 ps, 110
   * - ``so_c1``
     - sink clusters of 16 within 20 um
     - 111.6 ps, 64
   * - ``so_c2``
     - BUFx12 at every cluster
     - 64.8 ps, 122
   * - ``so_s1``
     - a BUFx12 of its own for each SRAM's clock pair, on that leaf
     - 29.1 ps, 0

The SRAM clock buffers went into commit ``6b70c11``; sign-off's ``clocks``
passes on it, and ``slack`` still passes (setup +4.7 ps, hold +8.2 ps).

Partition pins and SRAM edges
-----------------------------

The whole run on the layout of ``844227e`` (``runs/top_signoff.rst``) counted
129 router violations at the partitions' north pins and 14 V6 spacing markers
at SRAM 3's west edge. A VDD M6 strap of the top grid ran along the partitions'
north edge (y = 104.87 to 105.41 um), over their 84 nm M5 pins, so the router
put its vias on the pins' lower end, 7 nm into the partition's obstruction and
against the strap. An M7 strap of the top grid stood on SRAM 3's west edge
(x = 219.43 um), where its M6 to M7 via array met the SRAM grid's. Run
``so_f1`` moved the M6 straps 2 um north and the M7 straps 1.2 um west, which
puts every M7 strap at least 0.34 um clear of all eight SRAM edges:

.. list-table::
   :header-rows: 1

   * - layout
     - at the partitions' pins
     - DRC markers
     - V6.S.1-2-3
   * - ``844227e``
     - 129
     - 74
     - 14
   * - ``so_f1``
     - 1
     - 35
     - 0

The strip's own count rose from 532 to 833 and LVS shorts from 108 to 130 in
the same trial, with no change in the strip, which is within the spread seen
above. The change went into commit ``ec34f64``.

Whole runs
----------

The whole sign-off of both levels and the project checks ran on the layouts
of ``844227e`` and of ``ec34f64``; ``runs/top_signoff.rst`` records both. The
partition was not changed, and its whole run gave ``SIGNOFF PASS`` each time.
