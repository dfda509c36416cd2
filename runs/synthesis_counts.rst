Synthesis counts
================

The first synthesis of the partition from committed RTL (commit 1614172, run on
commit c378812) gives 14,467 cells with ``TAPS`` = 3, against the plan's
estimate of 24,000. The library mix is 56.8% RVT, 23.5% LVT and 19.7% SLVT, and
synthesis meets 888.9 ps by its own estimate with 1 ps to spare.

.. list-table:: Partition, TAPS = 3
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - corrector
     - 7,286
     - 884
     - 987.9
   * - estimator
     - 4,712
     - 382
     - 554.4
   * - capture
     - 2,353
     - 737
     - 358.7
   * - partition's own and reset synchronizers
     - 116
     - 12
     - 8.5
   * - total
     - 14,467
     - 2,015
     - 1,909.5

A gate counts with the nearest register that it feeds, since synthesis flattens
the design and names only the registers by module (``scripts/cell_report.py``).

The top's first synthesis from committed RTL (commit 266cd1a, run on commit
a4074d6) gives 14,682 cells, against the estimate of 16,000, with the partitions
and SRAMs as black boxes. The library mix is 78.8% RVT, 12.2% LVT and 9.0% SLVT.

.. list-table:: Top, TAPS = 3
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - interpolator
     - 6,084
     - 1,121
     - 871.1
   * - deskew
     - 4,973
     - 1,420
     - 740.0
   * - configuration
     - 1,750
     - 320
     - 238.4
   * - output
     - 516
     - 257
     - 97.7
   * - training
     - 352
     - 96
     - 51.3
   * - clock root
     - 56
     - 16
     - 9.2
   * - top's own
     - 951
     - 8
     - 52.1
   * - total
     - 14,682
     - 3,238
     - 2,059.7

With ``TAPS`` = 4 in the package (commit 26aad76) the partition has 23,503
cells (corrector 16,275, estimator 4,712, capture 2,406) and 2,943 registers,
with 48.9% RVT, 26.9% LVT and 24.2% SLVT. The top has 14,735 cells.

Each synthesis takes 5 to 11 s on 4 threads.
