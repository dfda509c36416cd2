STATUS activity fields as a metal-only ECO
==========================================

Release 1.3.1 adds ``STATUS`` bits 13 (``lit``) and 17:14 (``active``) on
release 1.3's final top database (``eco/README.rst``). The figures below come
from ``make eco-status`` with the script of commit ``33d7966`` in the working
tree, on the base layouts of ``76f1ab1`` (both GDS digests equal
``eco/base_digests.txt``), and from the whole run ``signoff run
signoff/cpnc_eco.toml -j 8 --record`` on its output: ``SIGNOFF OPEN`` on the
routing row alone (30 checks passed). The first build, on the same base with
the script of ``676cf55``, failed sign-off and is described further down, as
is the build of ``b631133``, whose flat setup missed +10 ps.

What the stage did
------------------

The patched synthesis adds the five snapshot registers
``status_snapshot[14:10]``, which took the five core_clk spare flops of the
configuration cluster. Seven nets of the read path first differ from the
base. Five were written as the old net joined with a term of one added
register and the address decode (for example ``old | (~qn & ~xa & ~xb)``),
each proved by z3, and joined on the net or on gate inputs in its cone where
the base timing left the most slack. The point of ``out_data[17]`` has no
such form, but its old net is driven through the join of the ``active[3]``
point, which carries the change to it, so it needs no logic of its own. The
point of ``out_data[13]`` had no form either and its cone was copied. The
``lit`` term is the root gates' enable, a base net near the clock root; it
and the four ``act_seen`` outputs each run to the configuration unit over
spare repeaters.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares taken
     - 57: 5 flops, 30 gates, 22 repeaters; 33 in the configuration cluster,
       6 in strip cluster 1, the rest in strip clusters 2 to 8
   * - spares left in the configuration cluster
     - 38 gates (NAND2 8, AOI22 5, AOI21 2, INV 3, NOR2 2, XOR2 3, XNOR2 3,
       BUFx2 6, BUFx4 6), no flop
   * - nets rerouted
     - 93, with every other net held as special wiring; ``_05019_``, the old
       net of the ``out_data[13]`` point, keeps its driver alone
   * - layers changed
     - M1 to M5 and V1 to V4; M6 to M9 and V5 to V8 unchanged
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (sign-off ``frozen``, 15 items, and the goals)
   * - check inside the stage
     - 5,722 points simulated equal; 253 registers reached by an edit proved
       equal by z3
   * - new paths, the stage's extraction
     - setup +30.9 ps at SS (``remaining[1]`` to ``out_data[13]``), hold
       +26.0 ps at FF
   * - sign-off of the changed top
     - ``SIGNOFF OPEN``: setup +15.4 ps, hold +9.3 ps (whole design, OCV and
       uncertainty as in the base); ``frozen``, ``equiv``, ``rtl``,
       ``bench``, ``gatesim``, ``power`` (84.836 mW, an estimate: typical SRAM
       view), ``ir``, ``drc``, ``lvs``, ``faults`` and ``mutants`` pass;
       ``routing`` keeps the base's 836 SRAM pin-edge markers and the ECO's
       route added none
   * - ``make checks-eco`` (``runs/checks_eco.rst``)
     - every check passes: flat setup +11.8 ps at SS and flat hold +9.2 ps at
       FF (release 1.3: +11.8 and +9.2), idle 9.4% at SS and 5.9% at TT,
       ``core_gclk`` late edge +10.9 ps against +11.2 ps at SS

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

- The build of ``b631133`` passed sign-off, but ``make checks-eco`` gave
  flat setup +4.7 ps at SS, from ``folded[27]`` in the parser to
  ``delay[17]`` in the register file. In the base that path has 28.3 ps: the
  copied cone of ``out_data[17]`` read ``_05072_``, the CRC net that an
  INVx1 drives on that path, from the nearest AOI21 spare 10 um away. The
  net's wire went from 0.7 to 2.4 fF, the inverter from 28.8 to 44.7 ps and
  the next gate lost 5.6 ps to the slower edge. That point's form was never
  found because the first 40 forms tried each held on the random states. Its
  old net, though, is driven through the join of the ``active[3]`` point
  (``_05073_``, joined with the same select as the other bits), so that join
  alone carries the change. The script now tries the selects of the proved
  points for such a point (here they gave no form either), and drops one
  whose old net lies behind a proved join, leaving the decision to the proof
  after the edits. Flat setup came
  back to +11.8 ps, the partition's own worst path, as in release 1.3.

.. list-table:: Release 1.3.1's ECO, before and after
   :header-rows: 1

   * - figure
     - ``b631133``
     - ``33d7966``
   * - spares taken (flops, gates, repeaters)
     - 71 (5, 41, 25)
     - 57 (5, 30, 22)
   * - nets rerouted
     - 113
     - 93
   * - sign-off setup SS, hold FF
     - +9.3, +9.3 ps
     - +15.4, +9.3 ps
   * - flat setup SS, flat hold FF
     - +4.7, +9.2 ps
     - +11.8, +9.2 ps

A copy of the script with both OR2 rewrites made wrong (a buffer for the
inverter, an AND2 for the NAND2) stopped with five registers differing in its
own check, so the check fails on a bad rewrite. A copy that also dropped the
``out_data[13]`` point, whose old net lies behind no join, stopped in the
proof after the edits with ``out_data[13]`` differing, though all 5,722
simulated points were equal, so a point dropped without cause is caught.

Release run
-----------

A fresh clone of ``33d7966`` rebuilt both levels to release 1.3's digests and
the ECO to the same GDS as above. Its release runs give the same figures:
``SIGNOFF FAIL`` of the changed top on the routing row alone, 31 checks
passed, and every project check passing (``doc/release_notes.rst``, Release
runs of 1.3.1).
