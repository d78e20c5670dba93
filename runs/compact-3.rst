compact-3: channel keep-outs
============================

Release 1.x's flow lets the placer put cells into the 60 um channels around
the banks. On a flat block with six SRAMs, soft blockages over such channels
had cured overflow at the channels' mouths, so this trial kept global
placement out of every channel between two banks of a row and between the
banks and the core edge (12 soft blockages, ``flow/compact/trials/channel_keepouts.tcl``),
at density 0.50. Repair and legalization could still use them.

.. code-block:: text

   make compact-grt COMPACT_BUILD=DIR FOOTPRINT_TCL=$PWD/flow/compact/trials/channel_keepouts.tcl

.. list-table::
   :header-rows: 1

   * - Run
     - Placement / tree / global route setup (ns)
     - Overflow, tracks on gcell edges
     - Die above detailed-route capacity
   * - compact-2, density 0.50
     - 0.602 / 0.470 / 0.288
     - 7,985 on 6,014
     - 4.9%
   * - compact-3, channels kept out
     - 0.524 / 0.445 / 0.415
     - 14,351 on 9,473, 57 short
     - 7.5%

The channels emptied, but their cells went into the band, whose overflow
doubled:

.. code-block:: text

   region                                  met1          met2          met3          met4         total
   central band                      2605 (7554)     701 (738)    2010 (3277)       9 (  9)    5325 (11578)
   beside a read port                 573 (1712)      13 ( 13)     186 (313)       0 (  0)     772 (2038)
   inner corner of a macro row        111 (228)      46 ( 57)      89 (148)       3 (  3)     249 (436)
   feed-through column                 60 ( 91)       7 (  8)      75 (105)       0 (  0)     142 (204)
   gcells (tracks over)

The channels hold about 66,000 um2 of cells in compact-2, at 0.13 to 0.15 of
density, and they route. In the compact outline the band has no room to take
them back. The keep-outs were dropped.

.. image:: compact-3-placement.png

.. image:: compact-3-congestion.png
