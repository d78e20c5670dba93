signoff-5: the whole run on route-5, failed on the scan outputs
===============================================================

This was the whole sign-off run with ``--record`` on the layout of route-5,
built from commit 715aa4a (RTL 915df17). It ran 38 minutes at ``-j 12`` and
ended in ``SIGNOFF FAIL``, with 29 checks passed and one failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 76 s
           fail drivers: 9 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   SIGNOFF FAIL evd (not signed off): 29 passed; failed: structure; not applicable: frozen, levels, faults, record

Cause
-----

The RTL ties each ``scan_out`` port low, and placement buffers every port
before the chains are stitched, so each port was driven by a ``buf_1`` whose
input is a tie cell. ``flow/scan_stitch.tcl`` then joined the port to the
chain's own buffer, but it removed the old driver only when that was a tie
cell, so the dead ``buf_1`` stayed on a net that still had the port's name.
The netlist that sign-off writes from the DEF joins a net to the port of the
same name, which gave each port a second driver. The final DEF of route-3,
placed timing-driven, holds no such net. Why its placement left none was not
traced further.

Fix
---

Commit a1ab4bc has the stitch remove the dead driver back through its buffers
to the tie cell, and the floorplan check now fails when any net off a port
carries the port's name. On the placement of route-5 that check failed with
the nine ``scan_out`` nets, and on the placement of the fixed flow it passes.
The fix changes the placement, so the layout of record is built again (run
route-7).

Figures of route-5
------------------

Everything else passed. These figures belong to route-5 and are not those of
the layout of record.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
   * - Setup / hold, ``func`` at ss_100C_1v60 (ns)
     - +0.845 / +0.395
   * - Hold, ``func`` at ff_n40C_1v95 (ns)
     - +0.105
   * - Setup, ``shift`` at ss_100C_1v60 (ns)
     - +5.102
   * - ``clk`` latency, skew, port skew at ss_100C_1v60 (ns)
     - 3.211, 0.269, 0.128
   * - Clock slew at tt_025C_1v80
     - 140.8 ps, against 150 ps
   * - Placed cells, cell area
     - 73,507, 791,499 um2
   * - Static drop, power on the workload
     - 0.39%, 149.4 mW
   * - DRC, LVS, antennas
     - 0, clean, 0
   * - Coverage, mutants (all, control)
     - 98.96% / 98.08%, 29 of 30, 15 of 20

The figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept.
