STATUS activity fields as a metal-only ECO
==========================================

Release 1.3.1 adds ``STATUS`` bits 13 (``lit``) and 17:14 (``active``) on
release 1.3's final top database (``eco/README.rst``). The ECO was built on
the base layouts of ``76f1ab1`` in the working tree and again in the fresh
clone of ``116ac14``, and both gave the same GDS (SHA-256 ``685abe146f27...``).
Its sign-off run fails: four registers of the configuration parser differ
from the patched netlist. The change is not released.

What the stage did
------------------

The patched synthesis adds the five snapshot registers
``status_snapshot[14:10]``. They took the five core_clk spare flops of the
configuration cluster. Six nets of the read path first differ from the base.
Five were written as the old net joined with a term of one added register and
the address decode (for example ``old | (~qn & ~xa & ~xb)``) and joined on
the net or on gate inputs in its cone where the base timing left the most
slack. The rest was mapped onto spare types by synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares taken
     - 52: 5 flops, 30 gates, 17 repeaters; 32 of them in the configuration
       cluster, the rest in strip clusters 1 to 8
   * - spares left in the configuration cluster
     - 39 gates (NAND2 5, NOR2 4, OR2 3, OAI21 3, AOI22 6, XOR2 3, XNOR2 3,
       BUFx2 6, BUFx4 6), no flop
   * - nets rerouted
     - 80, with every other net held as special wiring
   * - layers changed
     - M1 to M5 and V1 to V4; M6 to M9 and V5 to V8 unchanged
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (sign-off ``frozen``, 15 items, and the goals)
   * - new paths, the stage's extraction
     - setup +39.4 ps at SS, hold +25.9 ps at FF
   * - sign-off of the changed top
     - ``SIGNOFF FAIL``: setup +16.1 ps, hold +9.3 ps; fails ``equiv``,
       ``rtl``, ``gatesim``, ``power``, ``ir``, ``record``; ``routing`` keeps
       the base's 836 SRAM pin-edge markers

Why it fails
------------

``equiv`` finds that ``u_config.u_parser.folded[13]``, ``folded[17]``,
``out_data[13]`` and ``out_data[17]`` differ from the patched netlist. The
patch script had checked its edits by simulating both netlists on 1,024
random register states, and the failing condition (a ``STATUS`` read in one
state of the parser's response) was not among them. The patched testbench on
the changed netlist then sees a wrong response CRC in every run that reads
``STATUS``.

Fixes tried after the run
-------------------------

The script now proves with z3 every join it makes, every net of the patched
netlist that it takes for a layout net, and every register that an edit
reaches, and stops when a proof fails. With the proofs, two more points of
difference turned out to be needed (they reach ``out_data[13]`` only in that
narrow condition) and three joins proved false. Their cones then have to be
copied, and the copies need more gates and repeaters than the clusters near
the configuration unit hold: the last run stopped with no spare buffer within
45 um for a net at x = 34.9 um. The spare mix cannot change in a metal-only
release, so the change needs either a cone small enough for the configuration
cluster or a base with a larger configuration cluster. Neither was done.

Not run
-------

``make checks-eco`` (flat timing and the ``core_gclk`` window on the changed
top) was not run, since the change is not equivalent to the patch. The
patched testbench and unit checks pass on the patched RTL (``make eco-bench``
in the fresh clone).
