place-1: first placement of the full design
============================================

This is the first synthesis of record and the first placement of ``evd`` with
two lanes, at RTL commit 707b982, with the flow scripts as they stood before
their first commit. It ran ``make ci-flow``: synthesis, floorplan, placement
with repair at both corners, the floorplan and scan check, sign-off's early
check on the placed DEF and the equivalence proof of the placed netlist.

Synthesis
---------

Synthesis at ss_100C_1v60 gave 81,899 cells, 12,999 of them registers, and
772,565 um2 of cells beside the macros' 1,525,700 um2. Its own estimate met the
12.5 ns clock with 0.13 ns to spare. The lane count moves the size as follows
(same script, same constraints).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated slack (ns)
   * - 1
     - 66,781
     - 12,142
     - 2,184,605
     - 0.08
   * - 2
     - 81,899
     - 12,999
     - 2,298,265
     - 0.13
   * - 3
     - 94,610
     - 13,856
     - 2,397,547
     - 0.00

The plan's 38,000 placed cells is not within reach of any lane count. One lane
comes nearest, at 1.75 times the plan before placement. Units synthesized alone
show where the cells are: the Householder engine with its two lanes and its
set-up (37,400), the QR core (24,500, against 5,000 in the plan), the rotation
pipeline (11,800), the phase normalizer (7,100) and the MDL estimator (3,600).

Floorplan and placement
-----------------------

The outline came out at 3,161.12 um by 1,580.32 um (581 rows of 6,872 sites),
46.01% of it filled by the synthesized cells and macros. The central band is
545 um between the macro rows and the middle column 1,002 um wide. All 201 west
pins fit the band widened by two channels on each side.

Placement swapped all 12,999 flops for scan flops and stitched eight chains of
1,600 or 1,601 flops on ``clk`` and one of 195 on ``ring_clk``. Repair at both
corners left 102,161 cells (45,171 taps aside) over 982,306 um2, 51.7% of the
core with the macros. The repairs added about 20,000 cells, mostly buffers and
inverter pairs on long wires (11,762 buffers and 14,616 inverters in all,
against 1,230 and 5,217 in the netlist).

.. code-block:: text

   [INFO FLW-0950] 3_6_place: setup_wns 0.494 setup_tns 0.000 hold_wns 0.136 hold_tns 0.000

The placer's routing estimate put its top 1% of gcells at 1.152 of the
target and its top 5% at 1.079 both ways (``tools/logs/place-1.txt``).

Timing is with ideal clocks, the 0.4 ns uncertainty and 5% derates, at both
corners. The worst ``clk`` endpoints by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst setup slack (ns)
     - Endpoints among the 3,000 worst
   * - ``u_rotation_pipeline``
     - 0.49
     - 417
   * - ``u_qr_core``
     - 0.60
     - 795
   * - ``u_phase_normalizer``
     - 0.70
     - 138
   * - ``u_householder_engine``
     - 0.76
     - 1,402
   * - ``u_mdl_estimator``
     - 0.81
     - 104
   * - ``u_rsqrt_unit``
     - 0.89
     - 34
   * - ``u_eigen_sorter``
     - 1.11
     - 14
   * - ``u_cov_receiver``
     - 1.15
     - 31

The worst path runs from ``u_rotation_pipeline.captured[34]`` to
``u_rotation_pipeline.low_sum[1][1][21]``, one multiply and sum in a cycle.

Checks
------

The floorplan check passed on its second run. The first stopped at chain 8,
because the repair had put a ``bufbuf_16`` on a scan net and the check's trace
took only plain buffers. The trace, and the stitcher's, now pass every buffer
and inverter cell. Sign-off's early check gave SIGNOFF PARTIAL with lock,
exceptions, constrained, sdc and the tap rule passing in both modes.

Its own test case, which turns the first queue bank to R180 in memory before
the check, failed it as intended (``make check-floorplan-case``):

.. code-block:: text

   check_floorplan: FAIL: u_matrix_queue.g_bank\[0\].u_bank.u_macro in R180, read port facing the band
   check_floorplan: FAIL: u_matrix_queue.g_bank\[0\].u_bank.u_macro has -335.9 um of channel to the core edge
   check_floorplan: FAIL: 54 cells inside the 5 um macro halos
   check_floorplan: 4 failures

The equivalence proof of the placed netlist gave no answer (exit 2) in its
first form, which named no reset:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, which may be rst_n=0

The job now holds both resets low for four cycles. Its second run was still
searching after 11 minutes of its 25-minute budget when this record was
written, so the proof is unchecked.

Open points
-----------

* The cell count is 2.2 times the plan at two lanes.
* The global placer's routing estimate reaches 1.15 of the capacity in its top
  1%, so global routing must be watched.
* Hold is not yet judged, as the clocks are ideal until the tree is built.
* The equivalence of the placed netlist with the RTL is not yet proved, and
  the proof alone may exceed the 20 minutes that CI aims at.
* ``make ci-flow`` took 12 minutes with the first proof (placement 2.2
  minutes, floorplan check 1 minute, early check 5 minutes, proof 4
  minutes).
