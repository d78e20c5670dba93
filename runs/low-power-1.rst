low-power-1: release 3.0's first layouts and its clock latency
==============================================================

This run took release 3.0 from the first patch to the settings of its layout
of record. Each layout was built with ``make low-power-gds`` at 8 threads in
``build/low_power`` (synthesis to GDS in about 12 minutes), and judged by
sign-off's power, clocks, slack, electrical, routing and antenna checks
alone (``signoff run signoff/evd-low-power.toml --only ...`` with an output
folder of its own). The tree trials rebuilt only the clock tree, from a copy
of the placed database, at 3 or 4 threads; the tree builder gave the same
tree at 3 threads as at 8 on the same placement (3.454 ns both).

First layouts
-------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Tree, mean ``clk`` latency at ss_100C_1v60 (ns)
     - Finding
   * - 1
     - Memory clock gates alone, gates at the placer's places
     - 3.374
     - Four gates stood 360 to 430 um from their pins, with 0.59 to 0.64 ns
       of gate delay
   * - 2
     - Gates moved beside their pins before the tree
     - 3.374
     - Gate delay 0.37 to 0.45 ns
   * - 3
     - Bank registers and rotation pipeline gated, one gate for each
       group
     - 4.067
     - The rotation products' gate, 432 registers, was reached 1.6 ns before
       its registers
   * - 4
     - Rotation pipeline gated by stage and bank
     - 3.710
     - The lane's gate, 753 registers, was reached 1.63 ns before its last
       register
   * - 5
     - The deepest gates split by register stage (lane, estimator, phase
       unit, u file, result buffer, QR products)
     - 3.501
     - Sign-off: 123.33 mW, ``macro_power_mw`` 84.09; 14 gate clock pins
       over the slew limit (worst 1.12 ns against 0.75 ns), because the
       nearest leaf buffer without a gate above it lay up to 1 mm from the
       pin and the gate hung that wire on the leaf's input net
   * - 6
     - Each gate beside the leaf buffer, with a ``clkbuf_16`` behind it
       over 300 um
     - 3.501
     - Sign-off: electrical 19 of 19, 123.21 mW, latency 3.812 ns;
       ``make low-power-abstract`` found 447 of 457 pins away from release
       1.0's places
   * - 7
     - Pins placed from the integration notes' pin table
     - 3.454
     - The repair stage's router left 256 off-grid markers on 128 pins,
       whose table centres are rounded to 1 nm
   * - 8
     - Pins given release 1.0's shapes from its abstract
     - 3.454
     - Sign-off: 123.37 mW, latency 3.773 ns (release 1.3: 3.465 ns),
       abstract equal to release 1.0's pin for pin, routing clean
   * - 9
     - Every other clock gate held at ``sdlclkp_4`` through the tree
     - 3.231
     - Sign-off: 124.45 mW, latency 3.503 ns (run power-2). A run of the
       other checks but DRC and LVS passed 20 groups, the bench, mutants,
       gate-level runs, equivalence, rtl and IR drop among them, and failed
       crossings, because the reset reached the 16 memory gates' latches
       (its goals lacked the power figures that it left out)
   * - 10
     - The reset reaches the gates through a flop in each wrapper
     - 3.759
     - Eight more registers on the reset, and the tree builder's result
       moved by 0.53 ns
   * - 11
     - The tree built with ``-max_skew 0.3 -distance_between_buffers 600``
     - 3.137
     - Layout of record (signoff-11)

Sign-off read the mean latency 0.27 to 0.35 ns above the tree's estimate on
layouts 5 to 9.

Tree builder settings
---------------------

The tree builder's own settings were tried on the placements of layouts 1,
3, 4, 5 and 8 before the gate sizes were found. None held the latency: each
moved it by up to 0.3 ns either way, and from one placement to the next the
same setting moved it in opposite directions.

.. list-table::
   :header-rows: 1

   * - Placement
     - Settings beside release 1.0's (``-max_skew 0.2``)
     - Mean latency (ns)
     - Setup at the tree (ns)
   * - 1
     - none
     - 3.374
     - 0.554
   * - 1
     - ``-sink_clustering_size 64 -sink_clustering_max_diameter 120``
     - 3.969
     - 0.615
   * - 1
     - ``-distance_between_buffers 600``
     - 3.323
     - 0.613
   * - 1
     - clock buffers of the largest size at the root and in the tree
     - 3.229
     - 0.674
   * - 3
     - clock buffers of the largest size at the root and in the tree
     - 3.862
     - 0.523
   * - 4
     - ``-distance_between_buffers 400``
     - 3.825
     - 0.650
   * - 4
     - ``-max_skew 0.3``
     - 3.389
     - 0.539
   * - 4
     - ``-max_skew 0.4``
     - 3.733
     - 0.456
   * - 4
     - ``-sink_clustering_size 16 -sink_clustering_max_diameter 60``
     - 3.752
     - 0.678
   * - 4
     - copies of clock gates allowed (606 copies made)
     - 3.389
     - 0.457
   * - 5
     - ``-max_skew 0.3`` or ``0.25``
     - 3.501
     - 0.502
   * - 5
     - ``-distance_between_buffers 600``
     - 3.440
     - 0.286
   * - 5
     - ``-sink_clustering_size 12 -sink_clustering_max_diameter 40``
     - 3.941
     - 0.388
   * - 5
     - a slew aim of 0.2 ns
     - 3.550
     - 0.292
   * - 5
     - ``-sink_clustering_size 30 -sink_clustering_max_diameter 100``
     - 3.758
     - 0.422
   * - 5
     - ``-sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16``
     - 3.395
     - 0.400
   * - 8
     - none
     - 3.454
     - 0.460
   * - 8, gates held
     - none (layout 9)
     - 3.231
     - 0.392
   * - 8, gates held
     - ``-max_skew 0.3``
     - 3.268
     - 0.387
   * - 8, gates held
     - ``-sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16``
     - 3.396
     - 0.502
   * - 8, gates held
     - ``-distance_between_buffers 600``
     - 3.708
     - 0.505
   * - 10
     - none
     - 3.759
     - 0.431
   * - 10
     - ``-max_skew 0.3``, or ``0.25``
     - 3.271
     - 0.286
   * - 10
     - ``-max_skew 0.35``
     - 3.271
     - 0.286
   * - 10
     - ``-sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16``
     - 3.271
     - 0.276
   * - 10
     - ``-sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8``
     - 3.785
     - 0.423
   * - 10
     - ``-distance_between_buffers 600``
     - 3.338
     - 0.370
   * - 10
     - ``-max_skew 0.3 -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16``
     - 3.167
     - 0.230
   * - 10
     - ``-max_skew 0.3 -distance_between_buffers 600`` (layout 11)
     - 3.137
     - 0.327

The copies of clock gates were not kept, since 606 copies would have changed
the netlist far beyond the RTL's gates. The cause that held was the gates'
size: the tree builder sized 144 of the 201 gates that it balances down to
``sdlclkp_1`` for their load, each gated branch then took longer, and the
tree builder delayed every free register to the slowest branch.
``flow/low_power/clock_tree.tcl`` now holds them at ``sdlclkp_4``, the size
that the RTL's ``clock_gate`` gives. That held layout 9 at 3.231 ns, but the
reset's flops of layout 10 moved the tree builder's result to 3.759 ns on
release 1.0's settings. No cause of that jump was found in the tree's
structure beyond its levels: the trunk went from 10 to 13 levels of short
hops. Layout 11 therefore takes the settings that gave the lowest latency
with setup slack to spare on that placement, ``-max_skew 0.3
-distance_between_buffers 600``, in ``flow/low_power/config.mk``. They were
chosen from trials, and a change of the netlist or placement can move the
result again: the latency must be read on every new layout.

Not checked here: the whole sign-off of these layouts (bench, equivalence,
DRC, LVS and the rest ran on the layout of record only).
