signoff-10: a clean make signoff of release 2.0
===============================================

This run is ``make signoff RUN=signoff-10 SIGNOFF_OPTIONS=--record`` in a
fresh clone of commit c28ce47, the release commit of release 2.0, with its
build folder empty, on the 15 cores and 48 GB of the project's machine. It
took 89 minutes and 17 seconds (5,357 s) and exited with an error on the
project's listed miss, the RC correlation of nets.

The five layouts were built one after the other in about 34 minutes.
Release 2.0's final DEF and GDS are byte for byte those of the build in the
project's own folder (run compact-6), and ``releases/2.0.sha256`` was written
from this run's build. ``make release-digests`` found the final DEF and GDS
of releases 1.0 to 1.3 equal to ``releases/``, 8 of 8 files, and ``make
release-digests-case`` saw the check fail on a copy of release 1.0's DEF with
one byte changed. Release 2.0's synthesis and views were written, one corner
a session, and its sign-off run took 11 cores for about 51 minutes, beside the
project's own checks on 4. The RC correlation and the stage margins came
last.

The clone stood in a folder with no copy of the locked files beside it, so
the sign-off command's ``lock`` check had nothing to compare and gave N/A.
``signoff run signoff/evd-compact.toml --only lock`` in the project's folder,
where the locked files stand, passed it (3 of 3 items); the locked files
have not changed since c28ce47.

Release 2.0
-----------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked files beside the clone, so nothing was compared)
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  macros       7 of 7 items passed, 149 s
   PASS  crossings    6 of 6 items passed, 253 s
   PASS  antenna      1 of 1 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 293 s
   PASS  placement    4 of 4 items passed, 295 s
   PASS  parasitics   3 of 3 items passed, 349 s
   PASS  electrical   19 of 19 items passed, 350 s
   PASS  slack        45 of 45 items passed, 356 s
   PASS  corners      12 of 12 items passed, 365 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  exceptions   3 of 3 items passed, 699 s
   PASS  constrained  19 of 19 items passed, 700 s
   PASS  clocks       16 of 16 items passed, 700 s
   PASS  sdc          23 of 23 items passed, 703 s
   PASS  gatesim      24 of 24 items passed, 827 s
   PASS  mutants      2 of 2 items passed, 1025 s
   PASS  power        4 of 4 items passed, 1057 s
   PASS  ir           2 of 2 items passed, 1145 s
   PASS  routing      6 of 6 items passed, 1270 s
   PASS  rtl          7 of 7 items passed, 1654 s
   PASS  lvs          10 of 10 items passed, 1834 s
   PASS  drc          3 of 3 items passed, 3013 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evd-compact: 29 passed; not applicable: lock, frozen, levels, faults, record

The goals read ``die_area_um2`` 3,637,644 against 3,650,000,
``bench_capped_cycles_per_matrix`` 10,818 and ``bench_cycles_per_matrix``
8,737 against 12,000, and a rotation interval of 8 against 10. The size
check counted 60,037 cells with buffers and ties aside (76,000 planned);
79,224 cells are placed with them, the spares and the hold cells. Coverage
was 99.19% of lines and 98.28% of branches, and the mutants caught 29 of 30
and 16 of 20 control mutants, the survivors as on release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup, ``func``
     - +0.411 ns (release 1.3: +0.559)
     - +3.491 ns (+3.716)
     - +4.437 ns (+4.513)
   * - Hold, ``func``
     - +0.427 ns (+0.361)
     - +0.147 ns (+0.173)
     - +0.056 ns (+0.098)
   * - Setup, ``shift``
     - +3.731 ns (+5.873)
     - +7.734 ns (+8.842)
     - +9.375 ns (+10.089)
   * - Hold, ``shift``
     - +0.427 ns (+0.361)
     - +0.147 ns (+0.173)
     - +0.056 ns (+0.098)

``clk`` has a latency of 4.148 ns at ss_100C_1v60 (release 1.3: 3.465 ns),
a skew of 0.416 ns (0.297) and a port skew of 0.164 ns (0.157), with a
clock slew of 143.1 ps (135.4). IR drop was 0.39% (7.08 mV) at 154.0 mW,
DRC 0, LVS clean, antennas 0, and no router violation on 82,773 signal nets.
Utilization after routing is 67.1%.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make compact-views-check``, ``make compact-views-check-case``
     - Passed: 457 pins of the abstract on the DEF's, the models within the
       check's bounds of flat timing at every port. Each of the five faulty
       inputs failed (pin moved, pin covered, met5 obstructed, setup on the
       falling edge, arc through the block).
   * - ``make compact-check-floorplan``, ``make compact-check-floorplan-case``
     - 117 items passed. Each of the six faulty cases failed (small core,
       cell in a halo, pin on the east edge, rotated bank, cut chain, signals
       on met5).
   * - ``make compact-checks``
     - Four-state reset passed; 11,724 functional flops on nine chains,
       shift simulated through each; the 128 spare flops listed apart;
       feed-through 128 of 128 bits. Each faulty input failed its check, the
       spare flop with a live data input included.
   * - ``make compact-prove``
     - ``EQUIVALENT``: the final netlist against release 1.3's patched RTL,
       in the checker's replace mode, which leaves registers unpaired. The
       sign-off command's ``equiv`` and ``rtl`` checks compare register by
       register, and both passed.
   * - ``make rc-correlation``
     - 58.2% of 13,301 nets within 10% against 90% (failed, listed), 100 of
       100 paths within 5%, with release 1.0's per-layer table
   * - ``make stage-margins``
     - +0.191, +0.059 and -0.123 ns against 0.25, 0.30 and 0.05 ns (passed)

The RC diagnosis
----------------

``make compact-rc`` in this commit ran the diagnosis only after a passing
correlation, so the failed correlation ended it. The diagnosis was run
afterwards on this run's build, with the same inputs
(``make rc-diagnosis RC_LAYOUT=build/compact/layout/results/sky130hd/evd/base
RC_DIR=build/compact/rc``, 49 s), and the target now runs it either way.
Against rc-1's diagnosis of route-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (rc-1)
     - Release 2.0
   * - Nets over 100 um within 10%, release 1.0's table
     - 60.4% of 12,097
     - 58.2% of 13,301
   * - Estimated over routed length, median
     - 1.20
     - 1.30
   * - Nets within 10% in length
     - 18.1%
     - 7.4%
   * - Guide over routed length, median; nets within 10%
     - 0.977; 82.6%
     - 0.965; 67.9%
   * - Nets in tiles at 0.45 of track use or more
     - 37%
     - 63%
   * - Within 10%, values fitted to the routed lengths
     - 72.0%
     - 70.6%
   * - Within 10%, routed lengths, with a second value per layer for track use
     - 87.8%
     - 90.6%

Crowding moved the two effects that rc-1 found, and they still cancel. The
nets sit in fuller tiles, where the router's estimate runs longer than the
wire (1.39 times at 0.55 and over) and the wire takes more capacitance per
micrometre, so the estimate's extra length and its low value per
micrometre meet near the median (+1.4%). The spread around it stays, and
the net figure moves from 58.7% on route-7 to 58.2%. A second value per
layer for track use would again bring about 90%, which one value per layer
cannot follow.

What the run did not do
-----------------------

It signed off only release 2.0. Releases 1.0 to 1.3 were rebuilt and checked
against their digests, but their sign-off configurations were last run whole
in signoff-8 (1.0 to 1.2) and signoff-9 (1.3). ``make signoff-all`` runs all
five, and was not run for this release. The stall search is not part of
``make signoff``.
