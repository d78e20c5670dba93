compact-4: band relief
======================

compact-2 left its overflow in the band and none in the middle column, whose
vertical layers had room. This trial held the band outside the middle column
and the feed-through fences to 40% of cells during global placement, with
partial placement blockages, so that the middle column and the channels
would take more (``flow/compact/trials/band_relief.tcl``). The detailed
placer treats a partial blockage as a hard one, so the blockages were lifted
after global placement (``band_relief_release.tcl``). Two runs, at placement
densities of 0.50 and 0.60:

.. code-block:: text

   make compact-grt COMPACT_BUILD=DIR FOOTPRINT_TCL=$PWD/flow/compact/trials/band_relief.tcl \
     POST_GLOBAL_PLACE_TCL=$PWD/flow/compact/trials/band_relief_release.tcl [PLACE_DENSITY=0.60]

.. list-table::
   :header-rows: 1

   * - Run
     - Placement / tree setup (ns)
     - Overflow, tracks on gcell edges
     - Die above detailed-route capacity
   * - Band at 40%, density 0.50
     - 0.673 / 0.446
     - 37,728 on 17,939, 4,297 short
     - 10.5%
   * - Band at 40%, density 0.60
     - 0.576 / 0.216
     - 22,498 on 11,252, 1,146 short
     - 7.5%

Global route stopped on its congestion in both, as the flow does when
overflow remains after the router's last round (``tools/logs/compact.txt``).
The band did empty to 0.34 of density, but the cells went into the channels
(0.41 to 0.48), where the wires to the banks' write ports run, and the wire
grew by a fifth (7.52 m against 6.32 m):

.. code-block:: text

   region                                  met1          met2          met3          met4         total
   channel to the core edge          4167 (24510)     397 (546)     788 (1645)       2 (  3)    5354 (26704)
   channel beside a macro              10 ( 12)    1902 (7103)       6 (  7)       6 (  7)    1924 (7129)
   middle column                      288 (838)     216 (364)     156 (195)       1 (  1)     661 (1398)
   central band                       161 (185)     111 (271)      85 ( 88)       3 (  3)     360 (547)
   gcells (tracks over)

The middle column could not take the band's cells at any density that still
routes, and the channels must stay nearly empty. The relief was dropped.

.. image:: compact-4-placement.png

.. image:: compact-4-congestion.png
