eco-1: the ECO stage on the routed layout and on a planted hold violation
=========================================================================

This run added the ECO stage between route and final and ran it on a
routed layout of commit bf41d82, whose RTL reads every row file in range
(commit 915df17) and is therefore newer than that of the layout of record.
All sessions ran on two threads.

Routed layout
-------------

``make eco`` extracted the routed database at both corners, found nothing
violated and passed the database on unchanged. It took 66 s, most of it in
the two extractions, which run side by side.

.. code-block:: text

   eco: repair: read 5_3_fillcell.odb with the SPEF of both corners
   eco: repair: slow corner, worst setup slack 1.048 ns, worst hold slack 0.497 ns
   eco: repair: fast corner, worst setup slack 4.293 ns, worst hold slack 0.098 ns
   eco: repair: violations: setup 0 ends, hold 0 ends, slew 0 pins, capacitance 0 pins, fanout 0 pins, antenna 0 nets
   eco: repair: nothing is violated, so nothing is changed and 5_route.odb is a copy of 5_3_fillcell.odb

``5_route.odb`` and ``5_3_fillcell.odb`` have the same SHA-256 sum
(6f760e66...). ``make gds THREADS=2`` then rebuilt the final stage from the
stage's output in 69 s, and ``6_final.def`` and ``6_final.odb`` came out byte
for byte as before. The GDS has the same size, but its sum differs. It was
not compared further.

These figures come from the routed database before metal fill, and the
report counts port paths from the flow's constraints, so they are not
sign-off's. No sign-off run has been made on this layout.

Planted hold violation
----------------------

``make eco-case`` took 3 min 29 s, with the ECO stage of the routed layout run
again first because its scripts had changed. On a copy in
``build/flow/eco_case``, the planting script took out the delay cell whose own
delay most exceeds the hold slack through it. That was the delay cell that
hold repair had put on the scan input of chain 0, which feeds the first scan
flop of the chain straight from its port.

.. code-block:: text

   eco-case: took out scan_in_buffer_0 (sky130_fd_sc_hd__dlygate4sd3_1), with 0.273 ns of hold slack through it and -0.094 ns expected without it
   eco-case: joined the 1 loads of its output to scan_in[0]
   eco: repair: slow corner, worst setup slack 1.048 ns, worst hold slack -0.103 ns
   eco: repair: fast corner, worst setup slack 4.293 ns, worst hold slack -0.100 ns
   eco: repair: violations: setup 0 ends, hold 1 ends, slew 0 pins, capacitance 0 pins, fanout 0 pins, antenna 0 nets
   eco: repair: added hold31872 (sky130_fd_sc_hd__clkdlybuf4s50_1)
   eco: repair: deleted the wires of 2 nets
   eco: repair: 1 cells added, 0 resized, 0 removed, 0 moved
   eco: repair: 2 nets rerouted, 0 detailed-route violations, 0 antenna nets
   eco: check: slow corner, worst setup slack 1.048 ns, worst hold slack 0.497 ns
   eco: check: fast corner, worst setup slack 4.293 ns, worst hold slack 0.098 ns
   eco: check: violations: setup 0 ends, hold 0 ends, slew 0 pins, capacitance 0 pins, fanout 0 pins, antenna 0 nets
   eco: check: 0 detailed-route violations, every net routed
   eco: check: nothing is violated
   eco-case: the stage cleared the planted violation

The failing endpoint was the scan data pin (``SCD``) of
``u_matrix_queue.g_bank[1].u_bank.read_address_reg[5]``. The stage put one
delay cell between the port and the pin, legalized that cell alone (10.01 um2
of movable area, no displacement) and routed the two nets that it split. The
router's first pass left two shorts, on met1 and met2, which its second pass
cleared. Every other wire kept its length and shape count, and no other cell
moved.

.. list-table::
   :header-rows: 1

   * - Hold slack at ``read_address_reg[5]/SCD``
     - Fast corner (ns)
     - Slow corner (ns)
   * - Routed layout, through ``scan_in_buffer_0``
     - 0.273
     -
   * - Planted copy, before the ECO
     - -0.100
     - -0.103
   * - After the ECO, through ``hold31872``
     - 0.204
     - 0.620

The slack through ``scan_in_buffer_0`` is the least over the paths through
the cell, from the routed layout's SPEF. The slacks after the ECO come from
the extraction of the repaired copy. The worst hold slack of the block went
back to the routed layout's 0.098 ns.

The target was also seen to fail. With ``HOLD_SLACK_MARGIN=-1`` given on the
command line, hold repair added nothing and the check after the stage found
the violation still there:

.. code-block:: text

   eco: repair: 0 cells added, 0 resized, 0 removed, 0 moved
   eco: check: fast corner, worst setup slack 4.293 ns, worst hold slack -0.100 ns
   eco: check: 1 violations remain
   eco-case: the stage left violations

Findings
--------

The first form of the stage padded every endpoint near the hold margin as
well. It added 184 delay cells for the one failing endpoint and rerouted 362
nets, though the worst hold slack was already 0.098 ns after the first cell.
The router's hold repair now keeps to the endpoints that fail, which gave the
one cell above.

The check after a repair counts rule violations and open nets. On a copy with
one delay cell moved by a site, it found 3 rule violations and open nets.

Not checked
-----------

* Only the hold branch of the repair has run. The setup, slew, capacitance,
  fanout and antenna branches have not met a violation yet.
* No sign-off check ran on an ECO result. The planted copy stops at the
  routed database and has no fill, final DEF or GDS.
* The ``[frozen]`` table of ``signoff/evd-eco.toml`` was validated only
  (``signoff validate``). Whether sign-off reports the refilled rows under
  the filler exception was not seen.
* During the repair the new nets have no extracted parasitics, since the
  SPEF holds only the nets that were routed, so the repair's own figures for
  them are not from extraction. The check after the stage times them from
  extraction.
