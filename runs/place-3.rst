place-3: placement without timing-driven buffering
==================================================

The first layout of RTL commit 915df17 (built at commit bf41d82 with the flow
of route-3) placed 76,833 cells, over the ceiling of 76,000 that the sign-off
limits give as twice the planned 38,000. Global placement ran timing-driven,
and its two rounds of buffering added 72,374 um2 and 12,849 um2, 12.7% of the
cell area in all (the placer's lines are in ``tools/logs/place-3.txt``).

Most of that area went into 14,032 repeaters, and the setup slack after
placement barely depended on them. This run built the same netlist and flow
with ``GPL_TIMING_DRIVEN = 0``, so that only the repair after placement
buffers, for the slew, capacitance and fanout limits that it finds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Timing-driven (bf41d82)
     - Not timing-driven (place-3)
   * - Repeaters after placement
     - 14,032
     - 6,184, of them 5,523 from the repair of 2,999 slew and 1,197 capacitance violations
   * - Cells after placement, macros included
     - 74,148
     - 71,365
   * - Setup / hold after placement (ns)
     - 0.851 / 0.129
     - 0.837 / 0.139
   * - Setup / hold at global route (ns)
     - 0.937 / 0.101
     - 0.659 / 0.053
   * - Global-route edges over the adjusted capacity
     - 482
     - 573
   * - Cells in the final DEF, macros, taps and fill aside
     - 76,833
     - 73,652
   * - Cell area of the final report
     - 2,373,591 um2
     - 2,371,395 um2

Placement ended 0.014 ns apart. The slacks after the clock tree and global
route differ by more, but the trials of route-4 and cts-2 show that those
stages move setup by up to 0.4 ns between placements of one flow, so the
difference there is not taken as the effect of the setting. The setting is
kept (``flow/config.mk``, Placement), and the layout of record was judged with
it. Sign-off was not run on this layout.
