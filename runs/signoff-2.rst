signoff-2: frozen outline, macro clock buffers at the leaves, hold with delay cells
==================================================================================

This run is the layout of record. It was built from a clean export of RTL
commit d23bf99, which shares multipliers in the reflector set-up and the phase
normalizer, with three changes against signoff-1:

* The outline was derived again from this netlist and frozen at 6,614 sites by
  559 rows (3,042.44 um by 1,520.48 um, 46.02% full).
* Each macro clock buffer stands beside the nearest ungated leaf buffer of the
  ``clk`` tree and drives the macro pin alone.
* Hold is repaired with the delay cells alone, after the tree and again on the
  global routes, where the stock repair had used plain buffers.

The whole sign-off of signoff-1 was still in its DRC, so this layout got the
timing checks of sign-off only (``--only slack,electrical,clocks,timing``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ns)
     - Hold slack (ns)
     - Loss to sign-off (ns)
   * - Placement, ideal clocks
     - 0.693
     - 0.125
     - 0.099
   * - Clock tree
     - 0.710
     - 0.057
     - 0.116
   * - Global route
     - 0.378
     - 0.062
     - -0.216
   * - Detailed route, the flow's own extraction
     - 0.470
     -
     - -0.124
   * - Sign-off, func at ss_100C_1v60
     - 0.594
     - 0.088 (ff_n40C_1v95)
     -

The clock tree's register latency at the slow corner now spans 3.434 to
3.582 ns, against 3.487 to 4.128 ns in signoff-1, and the registers on port
paths lie within 0.050 ns of the mean. The macro clock pins lie between 0.074 ns
before and 0.157 ns after the registers at their ports. Hold repair placed
1,306 delay cells and no plain buffer. Global route left 971 gcell edges 1,062
tracks over the adjusted capacity and none short of tracks, and detailed route
ended with no violation (``tools/logs/signoff-2.txt``). 77,059 cells, taps
and fill aside, take 853,614 um2 with the taps.

Report
------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 437 s
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  slack        45 of 45 items passed, 446 s
   PASS  corners      12 of 12 items passed, 447 s
   PASS  exceptions   3 of 3 items passed, 826 s
   PASS  clocks       16 of 16 items passed, 827 s
   PASS  constrained  19 of 19 items passed, 827 s
   PASS  sdc          23 of 23 items passed, 828 s
   SIGNOFF PARTIAL evd (not signed off): 8 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, func, ss_100C_1v60
     - 1.102 ns
     - 0.594 ns
   * - Hold slack, ff_n40C_1v95
     - 0.088 ns
     - 0.088 ns
   * - Pins over the slew limit
     - 19
     - 0
   * - Clock latency, skew, port skew
     -
     - 3.701 ns, 0.275 ns, 0.126 ns
   * - Clock slew at typical
     -
     - 129.8 ps

The worst setup path runs from ``u_qr_core.left_use_radius_rsqrt`` to
``u_qr_core.left_high[18]``, and the worst hold path from ``scan_in[5]`` to
``u_qr_core.wide_low[18]``. The setup slack fell from 1.102 ns in signoff-1,
with the new RTL, the smaller core and the changed repairs all at once, and the
cause is not yet separated. Global route reads 0.216 ns worse than sign-off.

RC correlation
--------------

``make rc-correlation RUN=signoff-2`` gave 100 of the 100 worst setup paths
within 5% of their extracted delay (median +0.8%), but only 50.2% of the
11,868 nets over 100 um within 10% of their extracted wire capacitance (median
+4.9%), against 90% in the requirements. The fitted per-layer capacitance is
close to the platform's on met1 and met3 and about 40% higher on met2 and met4
(``runs/rc.csv``). Estimating again with the fitted values moved the median
error to +18% and left 26% of the nets within 10%, so the spread comes from the
difference between global-route and detailed-route wiring more than from the
layer values. The next step is to fit the values against the global-route
lengths of each net.

Not checked
-----------

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, IR drop, DRC and
LVS were not run on this layout.
