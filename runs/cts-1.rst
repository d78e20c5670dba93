cts-1: macro clock pins on leaf nets
=====================================

The first clock tree took the sixteen macro clock pins off the clock net before
the tree was built and hung each one, after the tree, on the leaf net that
clocked most of the registers it could find at the pin's port. Setup and hold
were met after repair at both corners:

.. code-block:: text

   [INFO FLW-0950] 4_cts: setup_wns 0.471 setup_tns 0.000 hold_wns 0.048 hold_tns 0.000

Failure
-------

The macro pins were badly clocked. Each leaf net was chosen from only two to
fifteen registers, because the search followed buffers and inverters alone and
stopped at the multiplexer in front of the read capture flops. The chosen leaf
buffers stood 290 um to 1,570 um from the macro pins. At the slow corner 11 of
the 16 macro pins and 17 other clock pins broke the 0.75 ns slew limit, up to
1.21 ns at ``u_vector_store.g_bank[0].u_bank.u_macro/clk1``
(``tools/logs/cts-1.txt``). The macro pins were clocked 0.09 ns to 0.63 ns
after the mean of the tree.

Fix
---

``flow/clock_tree_repair.tcl`` now finds the registers at each port through
the timer's graph, three cells deep, which finds 4 to 41 registers a pin. It
gives each macro pin a copy of the leaf buffer that clocks most of them, placed
8 um out from the pin and fed from the leaf buffer's own input net.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - cts-1
     - route-1
   * - Macro clock pins over the slew limit
     - 11 of 16, worst 1.21 ns
     - none
   * - Macro pin against its port's registers
     - -0.05 to +0.46 ns
     - -0.14 to +0.35 ns
   * - Setup and hold slack after repair
     - 0.471 ns, 0.048 ns
     - 0.522 ns, 0.051 ns

The spread of register latency in the ``clk`` tree was not changed by the fix.
It is 0.64 ns at the slow corner, from 3.49 ns to 4.13 ns, against 0.13 ns by
the tree builder's own estimate. Most registers lie between 3.45 and 3.60 ns,
and a tail of about 600 registers near the macros lies above 3.85 ns.

This form of the fix later broke the slew limit one level up, because each
copy stretched the net above its leaf buffer to the macro pin. signoff-2
places the macro clock buffers beside the nearest leaf buffers instead.
