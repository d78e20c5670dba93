signoff-1: first whole sign-off
================================

This was the first whole ``signoff run signoff/evd.toml`` on a routed layout.
The layout was built from a clean export of RTL commit c973908 with the flow
of route-1, the outline 3,075.10 um by 1,536.80 um, the fill on the kit's fill
layers and the IR drop fed at both ends of each met5 strap. Its figures before
sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ns)
     - Hold slack (ns)
   * - Placement, ideal clocks
     - 0.628
     - 0.143
   * - Clock tree
     - 0.522
     - 0.051
   * - Global route
     - 0.967
     - 0.101
   * - Detailed route, the flow's own extraction
     - 0.98
     -

Detailed route ended with no violation, and 82,343 cells (taps and fill
aside) took 895,861 um2 with the taps.

Report
------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 846 s
   PASS  clocks       16 of 16 items passed, 1303 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  routing      6 of 6 items passed, 1453 s
   PASS  antenna      1 of 1 items passed, 392 s
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  lvs          10 of 10 items passed, 2728 s
   PASS  drc          3 of 3 items passed, 4652 s
   FAIL  electrical   17 of 19 items passed, 840 s
           fail slew/func/ss_100C_1v60: 19 pins over; worst clkbuf_macro_6/A 0.8701 ns (at most 0.75), clkbuf_leaf_282_clk/A 0.8652 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 19 pins over; worst clkbuf_macro_6/A 0.8701 ns (at most 0.75), clkbuf_leaf_282_clk/A 0.8652 ns (at most 0.75)
   ERROR mutants      0 of 1 items passed, 128 s
           error run: with no mutant on, run test=workload of evd_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: [121556.0 ns] cycle 9724 ERROR case 0: model order 7, expected 3 (configurations 1)
   ERROR rtl          0 of 1 items passed, 340 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/evd_pkg.sv:20: ERROR: syntax error, unexpected TOK_ID
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for evd: run once with --record, and commit it
   SIGNOFF FAIL evd (not signed off): 26 passed; failed: mutants, rtl, electrical, record; not applicable: frozen, rebuilt, levels, faults

Lock, design, size, structure, bench, crossings, coverage, placement, grid,
macros, parasitics, corners, gatesim, exceptions, constrained, sdc, power,
routing and goals passed as well. The run took 78 minutes, 57 of them in DRC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60
     - 1.102 ns
   * - Hold slack, ff_n40C_1v95
     - 0.088 ns
   * - DRC markers (236 rules of the kit's deck, density not checked)
     - 0
   * - LVS opens, shorts, port and device faults
     - 0
   * - Router violations
     - 0
   * - Static IR drop at tt_025C_1v80
     - 7.06 mV (0.39%)
   * - Power of the workload
     - 151.8 mW, 104.6 mW of it in the macros
   * - Clock latency, skew, port skew at the slow corner
     - 3.825 ns, 0.701 ns, 0.382 ns
   * - Cells and cell area (taps and fill aside)
     - 82,343 and 843,953 um2, 51.2% of the core with taps and macros
   * - Signal wire
     - 4.59 m, of it 1.73 m on met1, 1.24 m on met2, 1.12 m on met3, 0.50 m on met4

The verdict was FAIL rather than OPEN, because ``signoff/pending`` did not
exist when the run started. The pending list now holds the items that remain
open on the layout of record.

Diagnosis
---------

The slew misses are all on the clock tree. Each macro clock buffer stood 8 um
from its macro pin and took its input from the net above a leaf buffer, so two
nets of the ``clk`` tree (behind ``clkbuf_7_28__f_clk`` and
``clkbuf_8_3__f_clk``) were stretched out to far macro pins. Every leaf buffer
on those nets then saw a slow edge:

.. code-block:: text

   clkbuf_macro_6/A          0.750000    0.870116   -0.120116 (VIOLATED)
   clkbuf_leaf_282_clk/A     0.750000    0.865202   -0.115202 (VIOLATED)
   clkbuf_7_28__f_clk/X      0.750000    0.864504   -0.114504 (VIOLATED)
   clkbuf_macro_13/A         0.750000    0.785823   -0.035823 (VIOLATED)
   clkbuf_8_3__f_clk/X       0.750000    0.782144   -0.032144 (VIOLATED)

The mutant and RTL errors lie in the bench and in how sign-off reads the RTL,
not in the layout.

Fix
---

Each macro clock buffer now stands beside the nearest ungated leaf buffer of
the ``clk`` tree and drives the macro pin alone, so no net of the tree is
stretched (signoff-2).

Not checked
-----------

Metal density, which the configuration does not ask for, and the inside of the
macros, which are the kit's black boxes.
