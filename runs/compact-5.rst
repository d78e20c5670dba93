compact-5: unit regions from the data flow
==========================================

This floorplan placed the units by the data flow, with one placement region
for each group of units (``flow/compact/trials/unit_regions.tcl``):

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Place, um
     - Reason
   * - crossbar
     - Householder engine, reciprocal square root
     - middle column south of the band, and the band from x 925 to 1,760
     - reads and writes the four queue banks, and writes all four vector banks
   * - vectors
     - rotation pipeline
     - middle column north of the band
     - reads and writes four vector banks every cycle
   * - tridiagonal
     - QR core, phase normalizer
     - band east of x 1,815
     - hold the tridiagonal matrix and talk to few others
   * - ports
     - covariance receiver, result sender, sorter, MDL estimator
     - band west of x 870
     - at the covariance pins, and small

Synthesis keeps unit names on registers and clock gates alone, so each other
cell took the unit of the nearest named cell, counted in nets of up to 16
pins. The groups came to 198,560, 126,509, 151,794 and 92,615 um2, within 5%
of the units' synthesized areas. The regions held only global placement and
were freed before legalization (``unit_regions_release.tcl``); the banks'
capture registers, the ring node, the crossings, the job sequencer and the
feed-through stages stayed free. Density 0.50.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement / tree setup (ns)
     - Overflow, tracks on gcell edges
     - Die above detailed-route capacity
   * - compact-2, free placement
     - 0.602 / 0.470
     - 7,985 on 6,014
     - 4.9%
   * - compact-5, unit regions
     - 0.585 / 0.369
     - 136,950 on 61,959, 26,408 short
     - 30.0%

Global route stopped on its congestion (``tools/logs/compact.txt``). The
router found that 3,878 nets must
cross the edges of the middle column, where it counts 2,550 tracks. Each
region packed its cells to the placement density and left the channels
empty, and the buses between the regions, which the free placement had kept
short by mixing the units, now crossed the band and the middle column:

.. code-block:: text

   region                                  met1          met2          met3          met4         total
   central band                      7173 (55361)    3510 (10485)     235 (1203)      35 ( 74)   10953 (67123)
   middle column                      211 (1017)    2361 (7763)      13 ( 54)      23 ( 41)    2608 (8875)
   inner corner of a macro row        727 (6714)     790 (4016)      18 (163)       6 ( 22)    1541 (10915)
   beside a read port                 798 (6587)     144 (340)      25 (153)      23 ( 65)     990 (7145)
   gcells (tracks over)

The units of this design share wide buses with more than one neighbour, so
fencing them apart costs more tracks than it saves. Release 2.0 leaves the
units to the placer, and the specification's section on release 2.0 says
where the placer put them.

.. image:: compact-5-placement.png

.. image:: compact-5-congestion.png
