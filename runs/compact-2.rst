compact-2: placement density
============================

Each trial below ran from the same floorplan as compact-1 through global
route, in a build folder of its own at 4 threads, with one setting of the
placer changed on the make command line. Overflow is the state after the
global route's repair, as handed to detailed route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement / tree / global route setup (ns)
     - Overflow, tracks on gcell edges
     - Die above detailed-route capacity
   * - compact-1, density 0.60
     - 0.601 / 0.463 / 0.019
     - 16,382 on 11,615, none short
     - 9.9%
   * - Density 0.50
     - 0.602 / 0.470 / 0.288
     - 7,985 on 6,014, 126 short
     - 4.9%
   * - Density 0.45
     - 0.689 / 0.663 / -0.109
     - 8,948 on 6,979, 126 short
     - 5.0%
   * - Density 0.55, one site of padding each side
     - 0.624 / 0.456 / 0.516
     - 9,934 on 7,465, 412 short
     - 4.3%
   * - Density 0.50, placer judging routes with the global route's adjustments (``trials/placer_layers.tcl``, routability cap 0.7)
     - 0.660 / 0.671 / -0.318
     - 8,064 on 6,214, none short
     - 4.8%

At 0.50 the cells reach both ends of the band, and the overflow halves. At
0.45 the wire grows by 4% and global route misses setup, and the padded run
pushes cells into the outer channels (2,357 tracks over there). Two further
runs at 0.50, one without the placer's routability mode and one with a
target routing ratio of 0.8 and a density cap of 0.7, gave placements
identical to the run at 0.50: the placer judged its own routes at 1.1 to 1.2
of their target in the worst 1% and never swelled a cell. Telling it the
global route's real adjustments moved the figures little and cost setup.

Density 0.50 is kept (``flow/compact/config.mk``). Its crowded gcells
(``make compact-congestion RUN=compact-2``):

.. code-block:: text

   region                                  met1          met2          met3          met4         total
   central band                      1601 (3656)     406 (431)    1197 (1826)       7 (  8)    3211 (5921)
   beside a read port                 266 (724)      10 ( 11)     134 (214)       0 (  0)     410 (949)
   channel to the core edge           263 (481)      12 ( 13)     118 (179)       0 (  0)     393 (673)
   inner corner of a macro row         88 (129)      20 ( 22)      74 ( 99)       0 (  0)     182 (250)
   feed-through column                 22 ( 24)       4 (  5)      39 ( 40)       0 (  0)      65 ( 69)
   middle column                        2 (  2)       8 (  8)       6 (  6)       0 (  0)      16 ( 16)
   gcells (tracks over)

The middle column is clear, and what stays lies in the band, in five upright
stripes above and below the banks' read ports and address pins (x 403 to
618 um, 940 to 1,100 um, 1,557 to 1,665 um, 1,745 to 1,880 um and 1,987 to
2,121 um). There the wires from the capture registers of each bank and to
its read address run east and west through logic at 0.47 density. The
Householder engine's lane and y register file stay west of the middle column
(754 and 1,080 registers), away from its reflector set-up (555), so their
wires cross the west stripes.

.. image:: compact-2-placement.png

.. image:: compact-2-congestion.png

Detailed route of this placement, as a probe before the other floorplans were
tried, ended in 2 min with no violation; 38.8% of the wire lies off the
tracks, against 9.7% in route-7. The router's lines of each trial are in
``tools/logs/compact.txt``.
