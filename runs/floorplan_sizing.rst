Floorplan sizing
================

The outline follows the plan: a die of about 2:1, the four partitions in a row
on the south edge and the strip above them. Only the partition's width is free.
Its core holds the partition's cells at 58%, the die is twice as wide as it is
high, and the strip takes what is left of the height, which then sets the top's
utilization. ``scripts/floorplan_size.py`` solves this from the placed cell
areas (taps and repair buffers included) with 8% added for the clock tree and
hold repair.

Fixed sizes:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - reason
   * - channel between partitions
     - 4.32
     - near the 4 um aim, 10 steps of 0.432 so that partition tracks stay on the top's
   * - side margins
     - 1.296
     - the die edge outside partitions 0 and 3
   * - south margin
     - 2.16
     - room for the bank pins to reach the partition pins above them
   * - row halo around blocks
     - 2.16
     - pin access at the partitions' north edge, room at the SRAM pins; empties the channels
   * - partition core margins
     - 0.432 and 1.08
     - keep the M3 and M5 straps clear of the edge pins

The partition areas come from the partition placed with ``TAPS`` = 4 (see
"Filter taps and partition size") and from the top's working copy, both on
commit c378812: 3,391 um2 and 2,572 um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - partition core needed at 58%
     - 6,324 um2
   * - strip needed at 52%, SRAMs and halos included
     - 6,892 um2
   * - partition outline
     - 63.504 x 103.14 um (core 63.072 x 100.98)
   * - die
     - 269.568 x 134.784 um
   * - strip height above the partitions
     - 29.484 um

Placed on this floorplan, the partition's cells fill 53.6% of its rows and the
top's 47.3% of the strip's rows (5,438 um2), before the clock tree and hold
repair. The die cannot be 2:1 and give both levels their exact targets, so the
strip, which is sized last, is under 52% by about the margin left for the tree.

The plan's first estimate was 62 x 106 um and a die of 260 x 130 um. The
partitions came out a little wider and lower, and the strip 5 um higher, since
the top's cells (about 0.15 um2 each) and the SRAM halos take more room than the
estimate allowed.

The design as committed with ``TAPS`` = 4 (commit 26aad76) fills 53.9% of the
partition's rows and 47.3% of the strip's rows on this floorplan.

Routed, the strip came out 57.4% full, since the clock tree, repair and hold
buffers added 10% to it. The outline was then made twelve rows (3.24 um)
taller, 269.568 x 138.024 um (1.95:1), with the partitions unchanged, and the
routed strip of commit ``6b70c11`` is 49.1% full (``runs/top_closure.rst``).
