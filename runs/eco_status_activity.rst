STATUS activity fields as a metal-only ECO
==========================================

Release 1.3.1 adds ``STATUS`` bits 13 (``lit``) and 17:14 (``active``) on
release 1.3's final top database (``eco/README.rst``). The figures below come
from ``make eco-status`` at commit ``b631133`` in the working tree, on the base
layouts of ``76f1ab1`` (both GDS digests equal ``eco/base_digests.txt``), and
from the whole run ``signoff run signoff/cpnc_eco.toml -j 8 --record`` on its
output: ``SIGNOFF OPEN`` on the routing row alone (30 checks passed). The
first build, on the same base with the script of ``676cf55``, failed sign-off
and is described further down.

What the stage did
------------------

The patched synthesis adds the five snapshot registers
``status_snapshot[14:10]``, which took the five core_clk spare flops of the
configuration cluster. Seven nets of the read path first differ from the
base. Five were written as the old net joined with a term of one added
register and the address decode (for example ``old | (~qn & ~xa & ~xb)``),
each proved by z3, and joined on the net or on gate inputs in its cone where
the base timing left the most slack. The other two, which reach
``folded[13]``, ``folded[17]``, ``out_data[13]`` and ``out_data[17]`` only in
one state of the parser, had no such form and their cones were copied. The
``lit`` term is the root gates' enable, a base net near the clock root; it
and the four ``act_seen`` outputs each run to the configuration unit over
spare repeaters.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares taken
     - 71: 5 flops, 41 gates, 25 repeaters; 39 in the configuration cluster,
       13 in strip cluster 1, the rest in strip clusters 2 to 8
   * - spares left in the configuration cluster
     - 32 gates (NAND2 8, AOI22 5, AOI21 2, XOR2 3, XNOR2 3, BUFx2 6,
       BUFx4 5), no flop
   * - nets rerouted
     - 113, with every other net held as special wiring
   * - layers changed
     - M1 to M5 and V1 to V4; M6 to M9 and V5 to V8 unchanged
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (sign-off ``frozen``, 15 items, and the goals)
   * - check inside the stage
     - 5,722 points simulated equal; 256 registers reached by an edit proved
       equal by z3
   * - new paths, the stage's extraction
     - setup +30.8 ps at SS (``folded[15]``), hold +25.8 ps at FF
   * - sign-off of the changed top
     - ``SIGNOFF OPEN``: setup +9.3 ps, hold +9.3 ps (whole design, OCV and
       uncertainty as in the base); ``frozen``, ``equiv``, ``rtl``,
       ``bench``, ``gatesim``, ``power`` (84.839 mW, an estimate: typical SRAM
       view), ``ir``, ``drc``, ``lvs`` pass; ``routing`` keeps the base's 836
       SRAM pin-edge markers and the ECO's route added none

How the script got there
------------------------

Each step below was a cause read off a run, and its fix:

- The first build, on the script of ``676cf55``, checked its edits on 1,024
  random register states; the sign-off run found four parser registers that
  differ in one narrow state. The script then proved every edit with z3.
- With proofs, the random states still set the root gates' enable to 1 in all
  1,024 lanes (it is 0 only when four ``act_seen`` bits, eight count bits and
  the reset are all low), so the script could not find that net and copied
  the enable's cone, four long lines. The random states now hold registers
  at 1 with chances of 1/2, 1/8, 7/8 and 1/32 in four quarters.
- Synthesis for area picked types of which the configuration cluster holds
  three (OAI22, OR2), so cells went to clusters up to 90 um away and their
  nets took the strip's repeaters. The changed logic is now synthesized from
  the spare types alone, timed by the base's arrival and required times, and
  a cell of a type whose spares within 30 um run short is rewritten in a
  form that the nearby spares hold.
- The join with the least base slack (``folded[13]``) lost its cells to other
  joins: -41.4 ps. Joins now take spares in order of base slack: +39.6 ps.
- A copied cone tapped ``_05071_``, the output of an OAI22x1 on a base path
  with 18.6 ps of slack, and its load cost that path 27 ps (sign-off setup
  -8.4 ps on 13 endpoints). A late net from a complex gate is now read as its
  proved complement where an inverter drives it (``_05072_``).

A copy of the script with both OR2 rewrites made wrong (a buffer for the
inverter, an AND2 for the NAND2) stopped with five registers differing in its
own check, so the check fails on a bad rewrite.

``make checks-eco`` on the same output passes all its checks (``runs/checks_eco.rst``): flat hold +9.2 ps at FF, idle 9.4% at SS, the ``core_gclk`` window (SS late edge +10.9 ps against +11.2 ps).
Flat setup at SS is +4.7 ps: it passes the check's limit of 0 ps but misses the +10 ps that release 1.3 holds, a listed miss of 1.3.1 whose worst path has not yet been read.

Not run
-------

The release run of 1.3.1 from a fresh clone, with the base and the ECO
configurations, has not been made for this build. The patched testbench and
unit checks pass on the patched RTL
(``make eco-bench`` in the fresh clone of ``116ac14``; the patches have not
changed since).
