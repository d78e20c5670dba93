spares-1: the layout of release 1.2
===================================

This run is ``make spares-gds`` and ``make spares-views`` at commit
c942e61, on release 1.1's routed database as ``make eco-gds`` rebuilds it,
with the frozen layout of release 1.0 beside it. The figures are those of
the steps' own reports in ``build/spares``, at the extraction of the ECO
stage. A ``signoff run signoff/evd-spares.toml --only frozen`` on the result
gave the ``[frozen]`` figures below. The whole sign-off of the same layout is
run signoff-8.

Setup margin
------------

Release 1.1's worst setup path at ss_100C_1v60 ends at
``u_qr_core.block_first[1]``. It starts at ``u_qr_core.e[24]``, passes the
deflation test (``_054481_``, an ``or4_1`` of release 1.0 that takes
1.47 ns) and then 20 gates of the copied cone of the deflation search, and
never passes the comparison of the rotation count with ROTATION_LIMIT. So
the patch's own logic is not what is late. The gates of the cone stand
within about 100 um of one another, from x = 1,362 to 1,487 um and
y = 800 to 941 um, so distance is not the cause either. The time goes in the
copied gates of the smallest sizes:

.. code-block:: text

   Fanout   Cap   Slew  Delay    Time   Description
        1 0.008  0.512  0.535   9.949 ^ eco_cell_316/Y (sky130_fd_sc_hd__o21ai_0)
        2 0.011  0.661  0.670  11.007 ^ eco_cell_343/Y (sky130_fd_sc_hd__o21ai_0)
        2 0.021  0.736  0.736  12.592 ^ eco_cell_364/Y (sky130_fd_sc_hd__a21oi_1)
                                0.181   slack (MET)

The ECO stage of release 1.1 repairs violations only, and this path met
timing, so its gates stayed as synthesis gave them. ``make spares-tune``
held every other cell and sized the copied gates for a margin of 0.6 ns. It
resized five gates and moved none. The legalizer then shifted two of them to
the nearest free sites beside their old places:

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
     - Moved
   * - ``eco_cell_313``
     - ``o21ai_0``
     - ``o21ai_1``
     - no
   * - ``eco_cell_316``
     - ``o21ai_0``
     - ``o21ai_1``
     - no
   * - ``eco_cell_320``
     - ``nor2_1``
     - ``nor2_2``
     - 17.9 um across, two rows up
   * - ``eco_cell_343``
     - ``o21ai_0``
     - ``o21ai_1``
     - no
   * - ``eco_cell_349``
     - ``o21ai_1``
     - ``o21ai_2``
     - 1.4 um

The larger inputs raised the slew at five pins of release 1.1's cells to
0.79 ns on the new extraction, against the limit of 0.75 ns. The ECO stage
of release 1.2 added two buffers (``load_slew21680``, ``load_slew21681``)
for them and moved nothing, and its check found nothing violated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Worst setup slack, ``func``, ss_100C_1v60
     - +0.181 ns at ``block_first[1]``
     - +0.557 ns at ``u_rotation_pipeline.high_sum[2][0][19]``, a path of
       release 1.0
   * - Slack at ``block_first[1]`` and ``block_first[0]``
     - +0.181 and +0.341 ns
     - +0.741 and +0.738 ns
   * - Worst hold slack, ff_n40C_1v95
     - +0.099 ns
     - +0.099 ns

No RTL change was needed, so release 1.2 has no patch of its own and keeps
release 1.1's RTL and netlist.

Spare cells
-----------

``make spares-insert`` placed 64 groups of 14 cells, 896 in all, into free
sites of the tuned database. The groups stand in 37 of the 128 tiles, the
others lying over macros and empty core. The row of tiles from y = 760 to
950 um, around the QR core, the job sequencer and the cells of release 1.1,
holds 20 of them. Every cell took the nearest free stretch of a row to its
group's centre. The legalizer, run on the spares alone, took 15 of those
places for illegal and carried those spares up to 78.6 um, so each group
lies within 76.8 um by 78.9 um. No other cell moved.

.. code-block:: text

   spares: the legalizer moved 15 spares from their chosen places, the farthest by 78.6 um
   spares: each group lies within 76.8 um by 78.9 um
   spares: tie net paths by layer: met3 240 met1 4184 met4 38 met2 1373 li1 1984
   spares: 896 cells added in 64 groups, 0 other cells moved
   spares: 755 existing nets rerouted, 0 detailed-route violations, 0 antenna nets

Global route took the 64 tie nets on met1 and met2 alone. The detailed
router kept 95% of their wire paths there and took 278 of 5,835 up to met3
and met4 (the li1 paths are the pins' own). It also rerouted 755 nets
around them.

The frozen check against release 1.1's final DEF passed with its two
exceptions for the shifted gates and one for the spare flops, which it
counts as registers added to the clock tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 898: the 896 spares and two slew buffers
   * - Cells removed
     - 0
   * - Cells resized
     - 5
   * - Cells moved
     - 2 (``eco_cell_320``, ``eco_cell_349``)
   * - Nets rerouted
     - 1,106
   * - Placed cells
     - 73,378, of which the spares are 1.22%

The views check passed on release 1.2's models, whose abstract equals release
1.0's. Its largest differences from flat timing were 6.2 ps (input hold at
``feed_in[123]``, tt_025C_1v80) and -4.1 ps (input setup).
