rc-3: release 3.0's RC correlation on one netlist
=================================================

Release 3.0's RC figures in signoff-13 compared an estimate made on the
global route of ``5_1_grt``, before the post-route sizing step and the
repair stage, with an extraction of the final layout, whose netlist had 975
more cells and 9,958 rerouted nets (design review R3-2). This run measured
the same layout again with the estimate made on the final netlist.

The layout of record was built again from commit d7113c8 in a clean clone
(``make release-layouts``), and its DEF and GDS equal ``releases/3.0.sha256``.
``flow/rc_global_route.tcl`` read its ``6_final.odb``, took off the metal
fill and every signal and clock wire in memory, and routed it globally again
with the flow's own settings (``flow/fastroute.tcl``, ``flow/global_route.tcl``),
with no repair, sizing or placement. It checked that the copy has the final
layout's 414,516 instances and 77,752 nets and the same placement, and wrote
``5_1_grt.odb``. ``make rc-correlation`` then made the estimate on that copy
and the extraction on the layout itself, with release 1.0's per-layer table
unchanged. ``make low-power-rc`` now does the same (``RC_REROUTE=1``).

.. list-table::
   :header-rows: 1

   * - Estimate
     - Nets over 100 um compared
     - Within 10%
     - Worst 100 setup paths within 5%
     - Median path error
   * - Global route before sizing (signoff-13, and a control run here)
     - 11,140
     - 58.4%
     - 50
     - +5.1%
   * - Final netlist, routed again (rc-3)
     - 11,457
     - 55.0% (6,298)
     - 100
     - +0.3%

The path figure meets the specification once both sides read one netlist:
the largest path error fell from 20.2% to 3.0%. The net figure stays far
from 90%, as on every release. It fell by 3.4 points, and about 2 of them
come from routing again from scratch: the same treatment of release 1.0's
final layout gave 56.5% of 11,350 nets against 58.7% from its own global
route, because the detailed router followed the original guides and not
the new ones. The copy's global route left 1,700 tracks over the adjusted
capacity (met2 1,074), against 1,676 in release 3.0's own global route.
``make rc-diagnosis`` gave the same causes as rc-1:
met1-heavy nets (44.5% within 10%) and nets beside macro pins (42.4%).

Nothing of release 3.0's layout changed. The rows of ``rc-3`` in
``runs/rc.csv`` come from this run.
