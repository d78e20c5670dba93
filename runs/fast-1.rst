fast-1: release 3.0's RTL at 10 ns on release 1.0's floorplan
==============================================================

This run measured release 3.0 at the 100 MHz speed grade before any change,
and its figures chose release 4.0's changes. Release 3.0's patched sources
were synthesized to the 10.0 ns constraints and placed on release 1.0's
floorplan with release 3.0's settings, in a trial folder of their own:

.. code-block:: sh

   make fast-place FAST_BUILD=build/fast-trial FAST_PATCH=
   make fast-stage-delays FAST_BUILD=build/fast-trial FAST_PATCH= RUN=fast-1 STAGE_DATABASE=3_5_place_dp
   make fast-stage-delays FAST_BUILD=build/fast-trial FAST_PATCH= RUN=fast-1 STAGE_DATABASE=3_6_place_repair_timing
   make fast-grt FAST_BUILD=build/fast-trial FAST_PATCH=

The commit was a662b99, at 7 threads. Timing is at ss_100C_1v60 with the
constraints of ``constraints/fast``: scan flops in place, clock gates,
the 5% derates and the 0.4 ns uncertainty, ideal clocks at placement. The
stage tables (``fast-1-3_5_place_dp.rst`` before placement's timing repair,
``fast-1-3_6_place_repair_timing.rst`` after it) give the worst path into
each of the 6,000 worst ``clk`` endpoints by unit and register group, the
memory reads, the port paths and the worst recovery path. The logic figure
is a path's delay less its launch register's clock to output, and it is
screened against 8.0 ns a stage.

Synthesis
---------

Synthesis gave 66,791 cells, 11,740 of them registers, and its estimate of
the layout missed the clock by 0.99 ns on the result sender's ``head`` to
``res_data``. Release 3.0 at 12.5 ns gave 60,713 cells (signoff-13).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair (3_5)
     - After repair (3_6)
   * - Worst setup slack (ns)
     - -1.296
     - +0.463
   * - Total negative slack (ns)
     - -441.4
     - 0
   * - Failing paths
     - 1,344
     - 0
   * - ``clk`` paths over 8.0 ns of logic
     - 1,896
     - 4 (each met, by 0.46 to 0.48 ns)
   * - Bulge chase, longest logic (ns), failing endpoints
     - 9.823, 630
     - 7.978, 0
   * - Householder loop, longest logic (ns), failing endpoints
     - 9.057, 385
     - 8.015, 0
   * - Rotation pipeline, longest logic (ns), failing endpoints
     - 9.419, 253
     - 8.120, 0
   * - Receiver (``cov_ready``), worst slack (ns)
     - -1.296
     - +0.538
   * - Memory reads, worst slack (ns)
     - +3.166
     - +2.746
   * - ``res_data``, ``cov_valid``, ``feed_out`` slack (ns)
     - -0.119, -1.025, +1.310
     - +0.490, +0.676, +1.425
   * - ``feed_in`` slack (ns)
     - not among the 200 worst input paths
     - +1.474
   * - Main reset recovery, path and slack (ns)
     - 5.919 over 21 arcs, +4.018
     - 7.572 over 18 arcs, +2.326

Before repair, the chase's longest stages are the products into
``right_high``, ``wide_high``, ``diagonal_product`` and ``root`` and the
normalizer's ``x`` and ``z``, at 9.3 to 9.8 ns. The Householder loop's
longest are the setup operands and the ``y`` entries behind ``op_second``.
Placement's repair sized and buffered them to between 7.6 and 8.1 ns, and
every stage of the two recurrences met 10 ns with at least 0.46 ns to spare.
The four paths over 8.0 ns met because the repaired registers' clock to
output (0.55 to 0.65 ns) and setup were below the 1.2 ns of the screen.

The trial went on through the clock tree (+0.393 ns) and global route
(+0.231 ns, no failing endpoint). There, the main reset's recovery path
left the synchronizer 4.01 ns into the tree and crossed 27 repeaters to the
rotation pipeline's result banks, 12.19 ns in all, and met with 1.67 ns.
The memories' read capture met by 2.7 ns at placement, and the gated clocks'
lag of up to 0.84 ns behind the tree (``4_cts_memory_clocks.txt``) left it
met after the tree.

Decision
--------

* No register moves within the recurrences and no pipeline stage is added:
  every stage met 10 ns at placement once repaired. Release 4.0's RTL
  changes the main reset alone, which design review R3-1 and SG-3 ask for
  whatever its slack.
* The floorplan, macro places, fences and feed-through stage places stay as
  they are, because no path or congestion figure named them. The met4
  straps therefore need no new placement.
* The reset's release is distributed in the RTL, so the flow builds no
  reset tree of its own.
* The trial lost 0.23 ns from placement to global route. Release 1.0's stage
  margins allow 0.25 ns from placement to sign-off, so layout run fast-2
  judges a setup margin for the repairs after the tree and after global
  route.

Not measured here: hold at the fast corner after the tree, which the trial
did not route, and the feed-through at sign-off's extraction.
