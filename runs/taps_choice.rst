Filter taps and partition size
==============================

``TAPS`` sets the partition's size, and its value is chosen to come nearest
24,000 cells per partition. The partition was synthesized from commit c378812
with ``TAPS`` set to 2, 3 and 4 in a copy of the design package, all other files
as committed.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - corrector cells
     - area (um2)
     - SLVT
   * - 2
     - 10,040
     - 2,802
     - 1,310.8
     - 16.1%
   * - 3
     - 14,467
     - 7,286
     - 1,909.5
     - 19.7%
   * - 4
     - 23,433
     - 16,273
     - 3,060.0
     - 22.7%

``TAPS`` = 4 comes nearest 24,000 cells (2.4% under). The top's count moves by
under 3% between the three values (14,735 to 15,119 cells in its working copy),
since only the neighbor words and the partition ports change there.

The package was set to ``TAPS`` = 4 at commit fe9c913. Synthesized as committed
(commit 26aad76) the partition has 23,503 cells, 2% under the estimate, and the
floorplan was sized for it (see "Floorplan sizing").
