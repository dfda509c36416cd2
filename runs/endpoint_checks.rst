Endpoint checks at the top
==========================

The top's first global placement on the working copy of its RTL (flow of commit
ba1b622) stopped on the flow's check of unconstrained endpoints:

.. code-block:: none

   Error: global_place.tcl, 9 20 unconstrained endpoints, such as {scan_out[0]} {scan_out[10]} ...
   ... u_bank0/bank_rst_n u_bank1/bank_rst_n u_bank2/bank_rst_n u_bank3/bank_rst_n

Two kinds of end were listed, and neither lacks a constraint. Sixteen scan
outputs are driven by partition pins that the partition's model gives no arc,
because each partition ties its scan outputs low until the chains are stitched;
the top's own four are driven by tie cells. The partitions' ``bank_rst_n`` pins
are reached only by the top's ``set_max_delay 150 -to u_bankb/bank_rst_n``.
``check_setup`` lists them, while ``report_checks -to`` finds the bounded path.

The check now leaves out an output driven by a tie cell or by a block pin with
no arc, and counts a block pin as constrained when ``report_checks`` finds a
timed path to it. Both are printed on every run:

.. code-block:: none

   constant outputs without a timed path: 16 ({scan_out[0]} {scan_out[10]} ...)
   block pins timed by a path delay alone: 4 (u_bank0/bank_rst_n u_bank1/bank_rst_n ...)
   unconstrained endpoints: 0

Signoff's ``constrained`` check runs ``check_setup`` itself and may list the same
four reset pins. That is for the constraints to settle, and it was not run here.

Each of the flow's four stopping checks was seen to fail once on a bad input,
on the floorplan of a placeholder top that exercised the scripts before the RTL
landed: the partition's constraints read on the wrong design (``port 'bank_clk' not
found``), an SRAM turned R0 and moved to the origin (``is turned R0, planned
R90``, ``lies outside the core``, ``overlaps``), an SRAM left unfixed (``is not
placed and fixed``), a cell's VDD pin disconnected (``_3249_/VDD is
unconnected``) and cells checked against the rails before they were legal
(``PSM-0069 Check connectivity failed on VDD``).
