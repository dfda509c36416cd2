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

Timing after the change
-----------------------

The ECO stage writes the ten worst setup and hold paths of each mode and
corner, timed at the top with the partitions' models on extracted wires
(``reports/eco_worst_{setup,hold}_<scene>.rpt``). On the layout of
``45d9f60``, the functional mode at SS:

.. code-block:: none

    slack/ps  startpoint -> endpoint
        14.2  cfg_out_ready -> u_config.u_output.out_data[7]$_DFFE_PP_/D
        15.1  cfg_out_ready -> u_config.u_output.out_data[6]$_DFFE_PP_/D
        15.6  cfg_out_ready -> u_config.u_output.out_data[21]$_DFFE_PP_/D
        16.6  cfg_out_ready -> u_config.u_output.out_data[16]$_DFFE_PP_/D
        17.7  cfg_out_ready -> u_config.u_output.out_data[5]$_DFFE_PP_/D
        17.8  cfg_out_ready -> u_config.u_output.out_data[8]$_DFFE_PP_/D
        17.9  cfg_out_ready -> u_config.u_output.out_data[15]$_DFFE_PP_/D
        18.4  cfg_out_ready -> u_config.u_output.out_data[12]$_DFFE_PP_/D
        18.4  cfg_out_ready -> u_config.u_output.out_data[19]$_DFFE_PP_/D
        18.6  cfg_out_ready -> u_config.u_output.out_data[14]$_DFFE_PP_/D

``cfg_out_ready`` has the 490 ps input budget and passes one gate to the 34
enables of the output buffer. No ``cfg_in`` path is among the ten at any
corner now. The worst of each scene:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - its path
     - worst hold (ps)
     - its path
   * - functional, SS
     - +14.2
     - ``cfg_out_ready`` to ``u_config.u_output.out_data[7]``
     - +25.9
     - ``u_interpolator.candidate[3][0]`` to ``candidate[3][4]`` (SI)
   * - functional, FF
     - +135.5
     - ``bank_rst_n1`` to ``u_bank1/bank_rst_n`` (``set_max_delay``)
     - +8.8
     - ``slip[2]`` to ``u_interpolator.cor_tone_s[20]`` (SI)
   * - shift, SS
     - +118.6
     - ``bank_rst_n1`` to ``u_bank1/bank_rst_n`` (``set_max_delay``)
     - +25.9
     - as in the functional mode
   * - shift, FF
     - +135.5
     - as at SS
     - +8.8
     - as in the functional mode

The project's flat timing across both levels (``make checks`` on the layout
of ``45d9f60``, reports in ``build/checks/clocks``) passes in every mode and
corner: the functional mode's setup is +11.8 ps at SS (``cfg_out_ready`` to
``u_config.u_output.out_data[7]``) and +150.3 ps at FF, its hold +25.1 ps at
SS and +5.8 ps at FF (inside partition 2, ``u_corrector`` to
``u_capture.read_data[30]``); the shift mode's setup is +144.1 ps at SS and
+368.9 ps at FF, and its hold is that of the functional mode. Sign-off's
``slack`` gives +19.7 ps of setup and +8.9 ps of hold on the same layout.
The TT corner is timed by sign-off alone.
