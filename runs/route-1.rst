route-1: first route, and the settings of global route
========================================================

This run took the layout of RTL commit c973908 (outline 3,075.10 um by
1,536.80 um) through the clock tree with one buffer a macro clock pin, global
and detailed route, fill and the GDS merge. It then served four global-route
experiments, each rebuilt from the floorplan.

Result
------

.. code-block:: text

   [INFO FLW-0950] 4_cts: setup_wns 0.522 setup_tns 0.000 hold_wns 0.051 hold_tns 0.000
   [INFO FLW-0950] 5_1_grt: setup_wns 0.967 setup_tns 0.000 hold_wns 0.101 hold_tns 0.000

Global route left no gcell edge short of tracks, but 538 edges carry 577
tracks more than the capacity left after the layer adjustments (45% of met1,
35% of met2, 10% of met3 and met4 held back). The crowded edges are horizontal
and lie where the middle column opens into the band at the inner corners of
the second and third banks, and in the middle of the die. Antenna repair after
global route cleared 308 violations, detailed route ended with no violation
and no antenna, and the final report gave a setup slack of 0.98 ns. The global
route lines are in ``tools/logs/route-1.txt``.

The GDS held no fill, for two reasons. The platform's settings replace the
design's fill rules and layer map, so fill was also drawn on met5, and the
stock layer map has no fill layers, so the stream dropped every fill shape.
Both files now go on the command line, and the fill lands on the kit's fill
layers (36/28, 41/28, 34/28 and 51/28) with none on met5.

Experiments
-----------

Each experiment changed one setting against route-1 and was judged at global
route.

.. list-table::
   :header-rows: 1

   * - Setting
     - Edges over the adjusted capacity
     - Tracks over
     - Outcome
   * - route-1: density 0.60, adjustments 0.45, 0.35, 0.1, 0.1
     - 538
     - 577
     - kept
   * - Adjustments 0.3, 0.3, 0.05, 0.05
     - 61
     - 63
     - 1.0% of the die above what detailed route can fill, against 0.4%, so the
       overflow only moved out of sight
   * - Soft blockages of 200 um at the four inner corners
     - 546
     - 866
     - worse, dropped
   * - Placement density 0.50
     - 1,034
     - 1,713
     - worse, the placer filled the outer channels
   * - Placement density 0.70
     - 621
     - 644
     - worse, and setup slack at global route fell to 0.197 ns

What stays open
---------------

Global route is not free of overflow against its adjusted capacity. Detailed
route finished without violations in every run, so the adjustments are
probably too cautious for this block. Setting them from detailed-route
congestion, and moving logic out of the middle of the die, are not yet tried.
