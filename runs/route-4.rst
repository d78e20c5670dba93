route-4: global-route overflow (draft)
======================================

These trials looked for the cause of the gcell edges that global route leaves
over their adjusted capacity, and for a floorplan or placement change that
removes them. None reached zero, and no flow setting was changed. Every figure
below is the first global route after the clock tree, with the layer
adjustments of the flow (45%, 35%, 10% and 10% on met1 to met4), unless the
row says otherwise. Each trial ran placement and the clock tree in a build of
its own, from the floorplan of the current netlist.

Where the edges lie
-------------------

The current flow leaves 482 edges over the adjusted capacity by 515 tracks,
none short of real tracks (``tools/logs/route-4.txt``). Of those tracks, 221
are on met1, 181 on met2 and 113 on met3. Met4 carries 21% of its capacity and
has none. ``flow/congestion_map.py`` sorts the gcells of the router's
congestion report by region and finds each one's layer from the global routes.
The report marks 437 gcells, some of them with more than one edge over:

.. code-block:: text

   region                                  met1          met2          met3         total
   central band                        98 (108)      86 ( 97)      27 ( 30)     211 (235)
   middle column                       76 ( 98)      75 ( 79)      31 ( 37)     182 (214)
   inner corner of a macro row         27 ( 43)       3 (  5)      10 ( 13)      40 ( 61)
   beside a read port                   4 (  5)       0 (  0)       0 (  0)       4 (  5)
   gcells (tracks over)

No gcell of the macro channels or of the feed-through columns is over. The
crowded gcells lie in the densest logic, at a cell density of 0.62 against 0.56
for the median occupied bin. The registers nearest to them are mostly those of
the QR core (257 of the 515 tracks) and of the 15-entry y-vector register file
of the Householder engine (``u_householder_engine.g_y``, 1,080 flops, 148
tracks). In four of the six other placements counted the same way, that
register file leads. The nets that cross the most crowded edges are buffered
select lines of multiplexers, each driving 15 to 27 ``a22oi``, ``o21ai`` and
``o22ai`` gates, and leaf nets of the clock tree. The clock tree and its
repair double the count, since global route of the same placement before the
tree leaves 244 edges.

.. image:: route-4-congestion-before.png

The picture comes from a global route of the clock-tree database that also
writes the placed design (``write_def``) and the routes
(``write_global_route_segments``). ``make congestion-map RUN=NAME`` makes
such a picture of the layout in ``build/`` as ``runs/NAME-congestion.png``.

In the picture, grey shows cell density and blue the macros, and the green
boxes outline the feed-through fences. Gcells over their adjusted capacity are
red on met1, orange on met2 and magenta on met3, drawn two gcells wide.

The count depends mostly on the seed of the placer. The same flow with two
other seeds left 601 and 2,208 edges. In the second, the crowding sits round
the register file beside both fences, at the inner corners of the macro rows,
and in the channel under the inner queue bank, where repeaters of the write
port nets stand:

.. image:: route-4-congestion-seed3.png

The feed-through fences hold no cells. ``flow/scan_swap.tcl`` replaces every
flop after ``flow/macros.tcl`` has grouped the stage registers, and the twins
join no group, so both groups are empty from the floorplan on. The placer still
keeps other cells out of the two 40 um columns, and the stages land wherever
the placer puts them (``feed_out[0]`` at x 2,375 um, against a fence at
2,018 um to 2,058 um).

Trials
------

Each idea was judged over three placer seeds, since the current flow alone
spans 482 to 2,208 edges over them. Setup and hold are the flow's own stage
reports.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Edges over, seeds 1 / 2 / 3
     - Setup at the clock tree (ns), seeds 1 / 2 / 3
   * - None (current flow)
     -
     - 482 / 601 / 2,208
     - 0.655 / 0.470 / 0.746
   * - Placement density 0.50 in place of 0.60
     - Crowded gcells at 0.62 density, band ends empty
     - 1,173 / - / -
     - 1.037 / - / -
   * - Soft blockages over the channels to the core edge and between macros
     - Cells and repeaters in the channel under the inner banks (seeds 2 and 3)
     - 2,976 / 1,445 / 1,749
     - 0.505 / 0.645 / 0.492
   * - The same blockages and density 0.50
     - Density 0.50 alone pushed logic into the south channel
     - 960 / - / -
     - 0.676 / - / -
   * - The global route's layer adjustments in the placer too
     - The placer otherwise judges routes against more capacity
     - 349 / 627 / 1,665
     - 0.827 / 0.750 / 0.515
   * - Routability target of the placer 0.85 in place of 1.0
     - The global route's capacity is about 0.83 of the placer's
     - 340 / 1,906 / 1,203
     - 0.414 / 0.893 / 0.476
   * - Stage registers kept in their fences
     - The fences are empty
     - 395 / 1,374 / 230
     - 0.654 / 0.428 / 0.717
   * - No fences
     - The empty fences are holes beside the middle column
     - 1,364 / 913 / 1,566
     - 0.525 / 0.546 / 0.908
   * - One site of padding each side in global placement, with the channel blockages
     - Small, pin-dense gates crowd the multiplexers
     - 2,309 / 865 / 722
     - 0.514 / 0.550 / 0.496
   * - Eight sites of padding each side on the y-vector register file
     - The register file is the hot spot in most runs
     - 821 / 535 / 1,361
     - 0.621 / 0.485 / 0.565

No change lowered the count on every seed, and the spread between seeds of one
setting is larger than any gain. Detailed route ended with no violation in every
trial that went through it (the current flow, density 0.50, the blockages at
both densities), also at 2,976 edges over. Hold after the clock tree stayed
between 0.050 ns and 0.079 ns in every trial.

Not done
--------

* No trial reached zero edges, so no flow file was changed and no whole run to
  GDS was made. The figures of the current flow at global route (setup
  +0.937 ns, hold +0.101 ns) and after detailed route stand.
* The layer adjustments were left as they are. Detailed route stayed clean far
  past the global-route count of the current flow, which argues that met1 and
  met2 hold back more than detailed routing needs, but no trial measured how
  much.
* The clock tree and its hold repair were not changed, although they double
  the count. A tree that may use met2 for its leaf nets, or fewer hold cells
  in the register file, is the next thing to try there.
* The register file of ``g_y`` was not rebuilt. Its read multiplexers are the
  most frequent source of the crowding, so a narrower read path, or the register file in
  a macro, would act on the cause itself.
* The fences were not repaired in the flow. Keeping the stage registers in
  their groups when the scan flops are swapped fixes them, and gave 395, 1,374
  and 230 edges.
