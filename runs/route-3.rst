route-3: estimates from the fitted per-layer capacitance
========================================================

This run is route-2 with ``LAYER_PARASITICS_FILE`` set to
``flow/layer_rc.tcl``, the capacitance fitted on route-2, at every stage of
the layout. It is the layout of record, built from commit e5ef19c.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-2 setup / hold (ns)
     - route-3 setup / hold (ns)
   * - Placement, ideal clocks
     - 0.583 / 0.137
     - 0.746 / 0.133
   * - Clock tree
     - 0.453 / 0.073
     - 0.605 / 0.064
   * - Global route
     - 0.740 / 0.108
     - 0.970 / 0.100
   * - Detailed route, the flow's own extraction
     -
     - 0.95 /

The tree of ``clk`` reaches its 11,465 registers in 3.585 ns to 3.739 ns at
the slow corner (0.154 ns apart) and in 1.400 ns to 1.481 ns at the fast
corner. Hold repair after global route added 1,092 delay cells. Global route
left 561 gcell edges over the adjusted capacity by 631 tracks, none short of
tracks, and detailed route ended with no violation and no antenna.

RC correlation
--------------

.. code-block:: text

   rc_correlation: 12097 nets over 100 um, 60.4% within 10% of extraction, median error -1.0%, with flow/layer_rc.tcl
   rc_correlation: 100 worst setup paths, 100.0% within 5% of extraction, median error +0.7%
   rc_correlation: from the per-layer lengths, 60.3% within 10% with the values used, 60.8% with values fitted to all nets, 61.8% of the other half with values fitted to one half

The values were fitted on route-2 and judged here on another layout, where
60.4% of the nets came within 10%, against 48.5% with the platform's values.
A fit to this layout itself reached only 60.8%, so no per-layer value gets
near the 90% of the requirements on this block. The item stays open in
``signoff/pending``.

Global-route experiments
------------------------

Each setting was tried on the clock-tree database of this run and judged at
global route, where route-3 itself gave 507 edges over the adjusted capacity
before the repair that follows it.

.. list-table::
   :header-rows: 1

   * - Setting
     - Edges over the adjusted capacity
     - Outcome
   * - 100 congestion iterations in place of 30
     - 507
     - no change, since the router had stopped after nine
   * - No adjustment on met4
     - 466
     - the met1 and met2 crowding stays
   * - Adjustments of 0.40 and 0.30 on met1 and met2
     - 91
     - 1.0% of the die above what detailed routing can fill, against 0.7%
   * - The same adjustments in the placer as in global route (whole flow)
     - 445
     - setup slack at global route fell from 0.970 ns to 0.650 ns

None was kept. The crowded edges lie at the inner corners of the macro rows
and in the middle of the die, where the lanes meet every bank, and met4 carries
only 19% of its capacity. Detailed route ended clean in every run.
