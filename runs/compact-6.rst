compact-6: release 2.0's layout
===============================

This run built release 2.0's layout to GDS with the settings that compact-2
chose (placement density 0.50, release 1.x's macro frame and fences), signed
the first layout off whole, found one stage margin missed, and added the
sizing step that closes it. ``make compact-gds`` at 8 threads took 10 min for
the first layout, and 8 min 18 s from detailed route on for the second.

First layout (commits 5970b08 and a82eae9)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold (ns)
   * - Placement, after repair
     - 0.602 / 0.163
   * - Clock tree
     - 0.470 / 0.067
   * - Global route, after repair
     - 0.288 / 0.098
   * - Repair stage, OpenRCX at ss_100C_1v60 and ff_n40C_1v95
     - 0.316 / 0.085

Global route handed 7,985 tracks over on 6,014 gcell edges, 126 of them short
of real tracks, to detailed route, which ended in 1 min 57 s with no
violation. 38.8% of the routed wire lies off the tracks (9.7% in route-7),
where the router took the room that the crowded band lacked. The spare step
put 64 groups of 14 cells into free sites (the legalizer moved 30, the
farthest by 54.1 um), and the repair stage added 6 buffers and resized 6
cells for 8 slew violations, then found nothing violated.

``make compact-signoff RUN=compact-try`` signed it off whole in the project
folder, its sign-off run on 11 cores beside the project's checks on 4:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1447 s
   PASS  lvs          10 of 10 items passed, 2169 s
   PASS  drc          3 of 3 items passed, 3477 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL evd-compact (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

``rebuilt`` failed because ``views/2.0`` was not yet committed, and
``record`` because the configuration had no row in ``runs/signoff.csv``
before a run with ``--record``. Every other check passed: setup +0.317 ns at
ss_100C_1v60, hold +0.056 ns at ff_n40C_1v95, DRC 0, LVS clean, IR drop
0.39%, a die of 3,637,644 um2 against the goal of 3,650,000 um2, and
``bench_capped_cycles_per_matrix`` 10,818. The project's checks passed with
each faulty input failing, and ``make compact-prove`` found the final
netlist equivalent to release 1.3's patched RTL. The RC correlation of that
layout, with release 1.0's table, was 58.1% of the nets within 10% and 100
of 100 paths within 5% (``runs/rc.csv``, compact-try-compact).

The stage margins did not hold:

.. code-block:: text

   stage_margins: sign-off setup slack 0.317 ns
   stage_margins: placement      setup +0.602 ns, loss to sign-off +0.285 ns, FAIL: over its margin of 0.25 ns
   stage_margins: clock tree     setup +0.470 ns, loss to sign-off +0.153 ns, within its margin of 0.30 ns
   stage_margins: global route   setup +0.288 ns, loss to sign-off -0.029 ns, within its margin of 0.05 ns

Placement times its wires by estimate, and the routes of the crowded band
detour, so the routed block loses more against placement than release 1.x's
did (0.048 ns on route-7). The repair stage repairs violations alone and
left the 0.317 ns as it was.

Sizing for a setup margin (commit 3bc7043)
------------------------------------------

``make compact-tune`` now sizes the gates and buffers of the routed block for
0.40 ns of setup at ss_100C_1v60 on its extracted wires, with the sizing
script of release 1.2, before the spares go in. Flops, clock-tree cells,
clock gates, delay cells and ties are held, so 62,649 cells could change.

.. code-block:: text

   eco_tune: before: slow corner, worst setup slack 0.316 ns, worst hold slack 0.468 ns
   eco_tune: after sizing: slow corner, worst setup slack 0.416 ns, worst hold slack 0.468 ns
   eco_tune: 3 cells added, 18 resized, 0 removed, 0 moved
   eco_tune: 532 nets rerouted, 0 detailed-route violations, 0 antenna nets

The spares then took the same places as before, and the repair stage added
one buffer and resized two cells for two slew violations:

.. code-block:: text

   eco: check: slow corner, worst setup slack 0.411 ns, worst hold slack 0.465 ns
   eco: check: fast corner, worst setup slack 4.369 ns, worst hold slack 0.085 ns
   eco: check: nothing is violated

The layout of this second build is the one that release 2.0 releases, and
the clean run signoff-10 signs it off.
