route-2: the frozen RTL through GDS, with the tree builder's stock flags back
=============================================================================

This run rebuilt the layout from RTL commit 69f7bd2 (the RTL of record) with
the outline frozen at 6,614 sites by 559 rows. One change stood against
signoff-2. ``CTS_ARGS`` replaces the flow's stock arguments of the tree
builder, and with them ``-sink_clustering_enable`` and
``-repair_clock_nets``, so signoff-1 had built a tree with unbuffered long
wires and 19 clock pins over the 0.75 ns slew limit. ``flow/clock_tree.tcl``
now adds both flags back, and ``repair_clock_nets`` runs again after the
macro clock buffers are placed.

RTL freeze
----------

The RTL is frozen at commit 69f7bd2, and every later run builds from it. The
outline was derived from the synthesis of d23bf99, and 69f7bd2, which only
declares the word-gated register files as packed arrays, synthesizes to the
same 60,279 cells. From here on an RTL change needs a reason from a report, a
review or a failing test.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ns)
     - Hold slack (ns)
   * - Placement, ideal clocks
     - 0.583
     - 0.137
   * - Clock tree
     - 0.453
     - 0.073
   * - Global route
     - 0.740
     - 0.108
   * - Sign-off (``--only electrical,slack,clocks``)
     - 0.876
     - 0.098

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 194 s
   PASS  slack        45 of 45 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 374 s

The tree of ``clk`` had a skew of 112.5 ps by the tree builder's count, and
the registers' latency ran from 3.233 ns to 3.376 ns at the slow corner by
``flow/clock_report.tcl``. Global route left 430 gcell edges over the adjusted
capacity by 445 tracks, none short of tracks, and detailed route ended with
no violation.

RC correlation
--------------

``make rc-correlation`` with the platform's values gave 48.5% of the 11,617
nets over 100 um within 10% of extraction (median error +6.1%) and all 100
worst setup paths within 5% (median +0.8%). The values were then fitted
against each net's global-route length on each layer, which the estimate
gives when one metal alone has a capacitance. Fitted to all nets the share
rose to 62.6%, and fitted to one half of the nets it was 62.9% on the other
half. Fitting against the routed lengths instead gave no better (62.4%), so
the spread lies in the coupling of each net to its neighbours more than in
the layer values or the global routes. The fitted capacitance was written to
``flow/layer_rc.tcl`` for the next run.

Not checked
-----------

The whole sign-off was not run on this layout, which route-3 replaced.
