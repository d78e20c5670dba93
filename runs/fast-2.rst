fast-2: release 4.0's layouts and the repair margin
===================================================

This run took release 4.0 from its first layout to the settings of its
layout of record. Each layout was built with ``make fast-gds`` at 7 threads
(``FAST_THREADS``), release 4.0's patch included, from the commits 80691e3
to f9fac13, in a folder of its own (``build/fast``, ``build/fast-a`` to
``build/fast-c``). Every layout kept release 1.0's floorplan, macro places,
fences, feed-through stage places, pins, straps and placement settings, as
run fast-1 decided, so placement gave the same result each time.

.. list-table:: Worst setup slack at ss_100C_1v60 by stage (ns)
   :header-rows: 1

   * - Layout
     - Change
     - Placement
     - Clock tree
     - Global route
     - Routed, before sizing
     - After sizing
     - Global-route overflow (tracks)
   * - 1
     - Release 3.0's settings at 10 ns
     - +0.520
     - +0.228
     - -0.081
     - +0.044
     - +0.144
     - 1,608
   * - A
     - Setup repaired to a margin of 0.3 ns after the tree and after global
       route
     - +0.520
     - +0.514
     - +0.187
     - +0.122
     - +0.298
     - 1,845
   * - B
     - A with a skew bound of 0.2 ns in place of 0.3 ns
     - +0.520
     - +0.514
     - +0.187
     - (not routed)
     - (not routed)
     - 1,845
   * - C
     - Margin of 0.5 ns
     - +0.520
     - +0.617
     - +0.324
     - +0.176
     - +0.399
     - 1,580

The routed figures are the sizing step's own, on the flow's extraction of
both corners. Layout 1 lost 0.30 ns in the tree and 0.31 ns more at global
route, where the rotation pipeline and the eigenvalue sorter failed by up to
0.08 ns. The paths into them had been repaired with ideal clocks, and the
tree's real arrivals (mean 3.12 ns, a spread of 0.17 ns at
the slow corner) and the global route's wires took the rest. The flow
repairs after the tree and after global route, but to zero slack, so
nothing was left for the wires that detailed routing adds.

Layout A repaired to a margin of 0.3 ns in both steps (``REPAIR_SETUP_MARGIN``,
set by release 4.0's own hooks ``flow/fast/clock_tree.tcl`` and
``flow/fast/global_route.tcl`` before they source release 3.0's and release
1.0's). A partial sign-off run (slack, clocks, electrical, power) gave setup
+0.267 ns and hold +0.069 ns, so placement lost 0.253 ns against its margin
of 0.25 ns. The power check of that run failed because the testbench still
ran ``clk`` at 12.5 ns; release 4.0's design file now sets 10.0 ns
(``flow/fast/design_period.py``).

Layout B tested the skew bound. The tree builder built the same tree with
0.2 ns as with 0.3 ns (a skew of 173 ps, which it judged to pass both), and
every figure was equal, so release 3.0's tree settings stay. The skew bound
therefore follows from the placed paths only in that it is not binding.

Layout C repaired to 0.5 ns. Global route then read +0.324 ns and the
routed block +0.176 ns before sizing, and the sizing step (margin 0.40 ns)
resized 30 cells, added 6 and rerouted 1,509 nets for +0.399 ns, against
3,082, 975 and 9,958 on release 3.0. Spares and the repair stage followed
(3 buffers added and 2 resized for two slew misses, +0.391 ns at the check).
Layout C is release 4.0's layout of record, rebuilt as it is in
``build/fast`` from commit f9fac13 on.

The global-route overflow stayed between 1,580 and 1,845 tracks, on met2
mostly, as release 3.0's did (1,676); detailed routing left no violation.
Its cause was not analysed in this run (``signoff/pending``).
