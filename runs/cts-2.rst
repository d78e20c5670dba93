cts-2: a shallower clk tree from larger clock buffers
=====================================================

This run read the ``clk`` tree of the layout built from commit bf41d82, tried
tree structures on its placement, and took the best to GDS. The placement is
unchanged throughout (``3_6_place.def`` is the same file byte for byte). Each
trial reran the clock tree and global route. Sign-off timed the layout before
(clk-0) and after (clk-1) with ``--only clocks,slack``.

The tree as built
-----------------
The ``clk`` pin is on the south edge at x = 1,443 um. The tree builder put
the root ``clkbuf_16`` 181 um from the pin and ran one ``clkbuf_16`` net of
808 um to the middle of the die, where a second ``clkbuf_16`` made the first
branch. From there the tree fans out through 8 to 9 more levels to 11,465
registers, 123 ``sdlclkp`` clock gates and 16 macro clock buffers. The table
was read on the routed layout with the flow's extraction, as ``make
clock-report`` now does, at the slow corner with late arrivals at the driver
outputs:

.. code-block:: text

   level nets cells                                    wire_mean_um arrival_ns
   0     1    port                                     181          0.000
   1     1    clkbuf_16:1                              808          0.705
   2     1    clkbuf_16:1                              721          1.144
   3     3    clkbuf_16:2,clkbuf_8:1                   268          1.470..1.537
   4     4    clkbuf_16:4                              771          1.903..1.923
   5     10   clkbuf_16:7,clkbuf_8:2,clkbuf_2:1         578          2.200..2.435
   6     40   28 clkbuf, 12 sdlclkp                    185          2.539..2.904
   7     126  63 clkbuf, 63 sdlclkp                    69           2.801..3.426
   8     215  170 clkbuf, 45 sdlclkp                   265          3.041..3.890
   9     917  916 clkbuf, 1 sdlclkp                    156          3.421..4.026
   10    81   clkbuf_8:72,clkbuf_16:7,...              117          3.762..4.067
   11    1    clkbuf_1:1                               1            4.094

Each level costs about 0.4 ns at ss_100C_1v60, whatever its wire, because the
clock buffers are slow at 1.60 V. The port and its 181 um net take 0.24 ns,
the way from the pin to the first branch 1.14 ns, and the eight or nine
levels below it the remaining 2.7 ns. The registers lie between 3.763 ns and 4.094 ns
(mean 3.858 ns). The gated registers (7,276) and the free ones (4,189) have
the same mean within 0.02 ns, so gating adds no skew here. The skew comes from
two tails. The latest registers sit next to the pin: ``u_reset.stage[0..1]``
at 4.068 ns and ``u_matrix_queue.g_bank[2].u_bank.write_enable_reg`` at
4.094 ns. The builder delayed their short branch with a chain of three
``clkbuf_1`` and a ``clkbuf_4`` and overshot. The earliest registers are in
``u_qr_core``, in the central band west of the middle column, at 3.763 ns. Sign-off reported the reset synchronizer as the port register
furthest from the mean (0.196 ns). The macro clock pins came at 3.744 ns to
4.063 ns.

Trials
------
Every trial started from the same placement. Latency and spread are the
flow's placement estimates after the tree (``4_cts_clock.txt``), slack is the
flow's at global route, and hold cells are those that hold repair added after
the tree and after global route. Cells are counted at global route without
taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency, spread (ns)
     - Clock buffers
     - Setup, hold at global route (ns)
     - Hold cells
     - Cells
   * - As built (clkbuf_1 to clkbuf_16, skew bound 0.2 ns)
     - 3.619, 0.263
     - 1,262
     - 0.937, 0.101
     - 415
     - 76,763
   * - Slew target of 0.25 ns at the registers
     - 3.405, 0.105
     - 859
     - 0.521, 0.104
     - 208
     - 75,252
   * - Skew bound 0.1 ns
     - 3.038, 0.112
     - 1,203
     - 0.749, 0.051
     - 593
     - 76,219
   * - Skew bound 0.3 ns
     - same as the next row
     -
     -
     -
     -
   * - clkbuf_4, clkbuf_8 and clkbuf_16
     - 3.035, 0.148
     - 1,071
     - 0.998, 0.095
     - 157
     - 75,660
   * - The same with a skew bound of 0.15 ns
     - 3.153, 0.139
     - 891
     - 0.627, 0.096
     - 446
     - 75,104
   * - The same with a skew bound of 0.1 ns
     - 3.911, 0.114
     - 906
     - 0.598, 0.097
     - 1,639
     - 76,920
   * - clkbuf_8 and clkbuf_16
     - 3.120, 0.189
     - 822
     - 0.712, 0.103
     - 104
     - 74,746
   * - clkbuf_4 to clkbuf_16, clock gates moved to the middle of their registers
     - 3.138, 0.135
     - 1,045
     - 0.755, 0.095
     - 228
     - 75,767
   * - clkbuf_8 and clkbuf_16, clock gates moved
     - 3.318, 0.211
     - 879
     - 0.672, 0.111
     - 452
     - 76,012

The builder answers small changes with quite different trees, and the setup
slack at global route moves by up to 0.4 ns with the repair that follows.
Without ``clkbuf_1`` and ``clkbuf_2`` the builder can no longer pad short
branches with chains of weak buffers. The tree came out 0.5 ns to 0.6 ns
earlier in three of the four trials with ``clkbuf_4`` and up, and one level
shallower in the best of them. A larger
slew target gave the tightest tree but lost 0.4 ns of setup. Moving the
clock gates (134 um from the middle of their registers on average, 401 um at
most) to that middle did not help. A skew bound of 0.3 ns changed nothing,
and tighter bounds cost hold cells.

An own trunk from the south pin was not built. The builder already runs one
buffer from the pin to the middle of the die (0.52 ns to its output after
this change), and the rest of the latency sits in the levels below the first
branch, which a trunk does not remove. With ``-clk_nets`` on tap nets the
builder also leaves gated branches unbalanced, and 63% of the registers are
behind the 123 clock gates.

Outcome
-------
``flow/config.mk`` now builds the tree from ``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16``. ``make gds`` rebuilt the layout from that setting. Detailed
route ended with no violation and no antenna. Sign-off on both layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (clk-0)
     - After (clk-1)
   * - Clock latency, clk at ss_100C_1v60 (ns)
     - 3.924
     - 3.236
   * - Clock skew (ns)
     - 0.299
     - 0.323
   * - Port skew (ns)
     - 0.196
     - 0.179
   * - Clock slew at tt_025C_1v80 (ps), limit 150
     - 117.0
     - 137.8
   * - Setup slack, func at ss_100C_1v60 (ns)
     - 1.048
     - 1.039
   * - Hold slack, func at ff_n40C_1v95 (ns)
     - 0.098
     - 0.070
   * - Clock buffers of clk
     - 1,262
     - 1,071
   * - Hold cells added after the tree
     - 415
     - 157
   * - Placed cells, taps and fill aside (flow's final report)
     - 76,841
     - 75,763

The registers now lie between 2.946 ns and 3.190 ns in the routed reading
(0.243 ns apart, against 0.331 ns before). The latest are
``u_qr_core.rotation_cosine`` behind a clock gate, and the earliest are the
feed-through's middle stage and the status synchronizer. Sign-off's own skew
figure still rose by 24 ps, and the clock slew at tt_025C_1v80 rose by 21 ps,
which leaves 12 ps to its limit. Setup lost 9 ps and hold at the fast corner
28 ps, both still met.

The layout before this change placed 76,841 cells by the flow's count, which
is over the 76,000 ceiling. The change brings it to 75,763. Sign-off's
``placed_cells`` figure was not run here (``--only clocks,slack``).

What was not checked
--------------------
Only the ``clocks`` and ``slack`` groups of sign-off ran. Electrical checks,
DRC, LVS and the stage margins were not run on the new layout. The trials
used one placement and one seed, and the spread between them shows that the
tree's gain is not a bound. Paths through the macros rest on their
typical-only view and are estimates.
