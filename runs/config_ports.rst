Configuration ports registered
==============================

The flat timing across both levels missed setup by 21.1 ps at SS on
``cfg_in_data[17]`` to ``u_config.u_registers.delay[16]`` (project checks, flat
setup slack of the top, layouts of ``ec34f64``): six gates of the parser's CRC
compare and commit stood behind an input whose budget is 490 ps. The
configuration stream is now registered at the ports both ways
(``rtl/cpnc_skid_input.sv``, ``rtl/cpnc_skid_output.sv``): ``cfg_in_data`` and
``cfg_in_valid`` go straight into flops; ``cfg_in_ready`` is the parser's ready
flop, ``cfg_out_data`` and ``cfg_out_valid`` come from the output buffer's
flops, and ``cfg_out_ready`` passes one gate to the output buffer's enables. A
response now starts four cycles after the request's last word instead of two
(``doc/interface.rst``, flow control).

Bench
-----

Run on the working tree of this change, before its commit:

- ``signoff run signoff/cpnc.toml --only lock,design,bench,mutants``: lock,
  design, bench (19 of 19 items) and mutants pass; the mutants check draws the
  same four survivors that ``runs/mutants.rst`` lists, none in the new port
  buffers.
- The configuration unit's own bench (``tests/unit/config``), seeds 1 to 3:
  ``BENCH PASS`` each (625 request words, 502 response words).
- ``make check-fourstate-rtl``: pass.
- ``python3 -m pytest -q tests``: 132 passed; ``model/make_cases.py`` rewrites
  the committed cases unchanged.

The ``cfgstream`` run plays 540 packets: ``cfg_in_valid`` and ``cfg_out_ready``
toggling every cycle, ``cfg_in_valid`` toggling with ``cfg_out_ready`` high,
back to back with ``cfg_out_ready`` toggling, both at random, and both at full
rate. It prints ``configuration latency 4 cycles``.

The run is seen to fail on a bad design. Two copies of the RTL, built and run
with ``+test=cfgstream`` outside the repository:

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - result
   * - word lost
     - the input buffer's skid entry is never set, so a word taken while the
       parser turns unready is dropped
     - ``BENCH FAIL`` at cycle 1,416 (``cfg_in_ready is 1, expected 0``), exit 1
   * - word doubled
     - the input buffer passes on a word captured while ``cfg_in_ready`` was
       low, so a withdrawn and re-offered word arrives twice
     - ``BENCH FAIL`` at cycle 84 (``cfg_in_ready is 0, expected 1``), exit 1

The unchanged RTL passes the same run. Both faults are caught first by the
bench's model of the parser's ready flag, which follows the words the parser
takes; the response comparison stands behind it.
