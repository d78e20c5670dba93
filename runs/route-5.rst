route-5: the flow of the layout of record
=========================================

Three changes came out of place-3, route-4 and cts-2: the feed-through fences
repaired (commit 5cd8101), placement without timing-driven buffering, and a
clock tree of ``clkbuf_4`` and larger (both in commit 715aa4a). The trials of
route-4 and cts-2 showed that one setting moves setup by up to 0.4 ns and the
global-route count by a factor of four between placements, so each
combination was built to GDS and timed by sign-off's clocks, slack and
electrical checks, and none was judged at one stage alone.

.. list-table::
   :header-rows: 1

   * - Flow
     - Fences only (5cd8101)
     - Fences and clock cells
     - Fences, clock cells, no timing-driven placement (715aa4a)
   * - Setup after placement, tree, global route (ns)
     - 0.604, 0.654, 0.262
     - 0.604, 0.761, 0.319
     - 0.726, 0.445, 0.760
   * - Global-route edges over the adjusted capacity
     - 395
     - 234
     - 687
   * - Clock buffers of ``clk`` and ``ring_clk``, hold cells
     - 1,413 and 38, 361
     - 1,092 and 36, 556
     - 769 and 30, 124
   * - Cells, macros included, taps and fill aside
     - 75,481
     - 75,712
     - 73,515
   * - Setup / hold in ``func``, sign-off (ns)
     - 0.440 / 0.099 (the ECO stage's extraction)
     - 0.466 / 0.099
     - 0.845 / 0.105
   * - ``clk`` latency / skew / port skew at ss_100C_1v60 (ns), sign-off
     - not run
     - 4.073 / 0.335 / 0.100
     - 3.211 / 0.269 / 0.128
   * - Clock slew at tt_025C_1v80, sign-off (limit 150 ps)
     - not run
     - 114.2 ps
     - 140.8 ps

The third flow was kept. Against the layout of signoff-4 it lowers the
latency of ``clk`` from 3.90 ns to 3.21 ns and the sign-off skew from 0.343 ns
to 0.269 ns, with 2,461 fewer placed cells than the layout of route-3 (73,507 against 75,968). Its cost is
the global route, which leaves 687 edges over the adjusted capacity against
395 and 234 for the other two, and a clock slew 9.2 ps inside its limit. The
ECO stage found nothing to repair on it, and in the second flow it resized
eleven cells for 22 slew and 4 capacitance misses after routing. The fences
hold their 128 flops each in all three, as the floorplan check now requires.

The figures of the second and third flows come from ``signoff run --only
clocks,slack,electrical`` on their GDS, built at 4 threads. The main build of
commit 715aa4a at 8 threads gave the same stage figures, global route and
ECO report to the last digit. The first flow was not timed by sign-off.

The global route of the kept flow crowds elsewhere than that of route-4. Of
its 661 gcells over the adjusted capacity, 499 lie in the middle column, most
of them on met2 at its north end between the inner vector banks, where the
repeaters of the repair stand (``make congestion-map RUN=route-5``, with the
colours of route-4):

.. code-block:: text

   region                                  met1          met2          met3         total
   middle column                      113 (128)     340 (374)      46 ( 53)     499 (555)
   central band                        54 ( 61)      67 ( 73)      20 ( 21)     141 (155)
   inner corner of a macro row          8 ( 15)       8 ( 14)       3 (  4)      19 ( 33)
   beside a read port                   1 (  1)       0 (  0)       1 (  1)       2 (  2)
   gcells (tracks over)

.. image:: route-5-congestion.png
