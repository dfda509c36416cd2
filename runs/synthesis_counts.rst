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

The top's RTL was not committed at the time of this run. Its working copy gave
15,119 cells (interpolator 6,586, deskew 4,933, configuration 1,724, output 515,
training 352, clock root 58, the rest in the top's own logic), close to the
estimate of 16,000. These figures are from uncommitted files and change with them.

Each synthesis takes 5 to 11 s on 4 threads.
