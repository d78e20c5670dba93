accept-1: release 4.1's layout
==============================

Release 4.1 adds one flop and one gate input to the covariance receiver
(``eco/accept.patch``), so it was synthesized and laid out again with
release 4.0's settings, unchanged, rather than patched into release 4.0's
routed database. ``make accept-gds`` built it in ``build/accept`` at 7
threads (``FAST_THREADS``) from the patch of commit 59b334b, in 5 min 44 s
from synthesis to GDS. Floorplan, macro places, pins, straps and placement
settings are release 1.0's, as in release 4.0.

.. list-table:: Worst slack by stage, release 4.1 beside release 4.0's layout of record (ns)
   :header-rows: 1

   * - Stage
     - Release 4.1 setup, ss
     - Release 4.1 hold
     - Release 4.0 setup, ss (fast-2, layout C)
   * - Placement
     - +0.480
     - +0.045
     - +0.520
   * - Clock tree
     - +0.531
     - +0.055
     - +0.617
   * - Global route
     - +0.369
     - +0.065
     - +0.324
   * - Routed, before the sizing step
     - +0.575
     - +0.054 (ff)
     - +0.176
   * - After the sizing step
     - +0.575
     - +0.054 (ff)
     - +0.399

The stage figures come from the flow's reports (``3_6_place``, ``4_cts``
and ``5_1_grt`` setup and hold summaries), the routed ones from the sizing
step's own extraction of both corners. The one new flop moved the placement
enough to change every path a little: placement and the tree read 0.04 and
0.09 ns below release 4.0, global route 0.05 ns above. The routed block read
0.21 ns better than global route on the extraction, so the sizing step after
routing found every path over its 0.40 ns margin and changed no cell::

   eco_tune: before: slow corner, worst setup slack 0.575 ns, worst hold slack 0.243 ns
   eco_tune: before: fast corner, worst setup slack 2.366 ns, worst hold slack 0.054 ns
   eco_tune: 0 cells added, 0 resized, 0 removed, 0 moved

The spares went in as in release 4.0 (896 cells in 64 groups, the legalizer
moved 31, the farthest by 97.1 um). The repair stage found two slew pins and
added two buffers, resized two, and rerouted 114 nets, after which nothing
was violated (setup +0.574 ns at the slow corner, hold +0.054 ns at the fast
one, on the flow's extraction).

Global route left 953 tracks over the adjusted capacity (344 on met1, 417
on met2, 189 on met3, 3 on met4), against release 4.0's 1,580, and 1.2% of
the die above what detailed routing can fill, at worst 112% in the tile at
(1062.6, 593.4) um. Detailed route ended with no violation.

The final DEF holds 92,896 placed standard cells (``make accept-cells``):
56,269 logic gates, 11,755 flops and latches, 217 clock gates, 23,053
buffers and inverters, 597 hold delay cells, 48 ties, 61 antenna diodes and
896 spare cells, besides the 8 macros and 331,593 taps, fill and decap
cells, which are not counted.

What was not checked in this run: the sign-off figures, which come from the
sign-off runs of release 4.1.
