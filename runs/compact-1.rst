compact-1: trial placement and global route of the compact outline
===================================================================

This trial laid release 1.3's RTL into the compact outline of release 2.0
with the flow of releases 1.0 to 1.3 unchanged but for the outline: placement
density 0.60, no unit regions, macros, pins, fences and grid as before. It
ran from the one-lane synthesis of release 1.3's patched copy (60,712 cells,
11,724 registers, 605,361 um2 of cells) through global route, at 8 threads in
2 min 8 s. The same settings at 4 threads gave the same figures.

.. code-block:: text

   make compact-grt COMPACT_BUILD=DIR PLACE_DENSITY=0.60

Outline and placement
---------------------

The floorplan step reported a core of 2,665.24 um by 1,332.80 um (490 rows of
5,794 sites) at 60.0%, macro rows at y 72.50 um and 879.80 um, and a band of
cells from y 530.00 um to 819.80 um. The feed-through stages stand at x
898.5 um and 1,786.9 um.

The placer filled the middle column and the middle of the band, and left
both ends of the band nearly empty. The Householder engine split into two
parts, its lane and y register file in the band's west half and its reflector
set-up in the middle column's south half.

.. image:: compact-1-placement.png

Global route
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold (ns)
   * - Placement, after repair
     - 0.601 / 0.123
   * - Clock tree
     - 0.463 / 0.078
   * - Global route, after repair
     - 0.019 / 0.077

Global route left 16,382 tracks over the adjusted capacity on 11,615 gcell
edges, none short of real tracks, with 6.18 m of wire. The router reported
the tightest area at 125% of what detailed routing can fill, and 9.9% of the
die above 100% (route-7 of release 1.0: 0.6%). The crowded gcells by region
and layer (``make compact-congestion RUN=compact-1``):

.. code-block:: text

   region                                  met1          met2          met3         total
   central band                      3376 (7340)     657 (837)     967 (1464)    5000 (9641)
   middle column                      390 (606)    1407 (2020)     127 (160)    1924 (2786)
   beside a read port                 467 (1100)      15 ( 15)     103 (160)     585 (1275)
   inner corner of a macro row        296 (851)     116 (178)      43 ( 68)     455 (1097)
   channel beside a macro               0 (  0)     318 (791)       0 (  0)     318 (791)
   channel to the core edge           237 (429)      15 ( 27)      30 ( 45)     282 (501)
   gcells (tracks over)

The band carries 59% of the overflow, almost all of it on the horizontal
layers met1 and met3, and the middle column's share is on met2. The band is
the only way east and west past the macro columns below met4, and at 0.44 of
cell density on average it held local densities up to the placer's 0.60 in
its middle. Detailed routing was not started.

.. image:: compact-1-congestion.png

What it decided
---------------

The band and the middle column are the whole problem, and the cells need the
band's whole length. Runs compact-2 to compact-5 try four ways to spread the
load.
