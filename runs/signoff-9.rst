signoff-9: a clean make signoff of release 1.3
===============================================

This run is ``make signoff RUN=signoff-9 SIGNOFF_OPTIONS=--record`` in a
fresh clone of commit 04ef9fd, the release commit of release 1.3, beside the
locked limits and with its build folder empty, on the 15 cores and 48 GB of
the project's machine. It took 96 minutes and 27 seconds and exited with an
error on the project's listed misses below.

The four layouts were built one after the other in 27 minutes 44 seconds.
Release 1.3's final DEF and GDS are byte for byte those of the build in the
project's own folder (run metal-1). ``make release-digests`` then found the
final DEF and GDS of releases 1.0, 1.1 and 1.2 equal to ``releases/``, 6 of
6 files, and ``make release-digests-case`` saw the check fail on a copy of
release 1.0's DEF with one byte changed. Release 1.3's views were written,
one corner a session, and its sign-off run took 11 cores for 62 minutes,
beside the project's own checks on 4. The RC correlation and the stage
margins of release 1.3's layout came last.

A first try of the same command, at commit 68d49fd, stopped at release 1.3's
sign-off run: every group failed with ``there is no file
build/metal/design.json``, because the layout steps need neither the patched
copy's design file nor its synthesis, and ``make metal-signoff`` built them
only inside the proof beside it. That try was stopped, commit 04ef9fd builds
both before the sign-off run, and this run started again from an empty
folder. The first try had built the four layouts in 22 minutes, and found
the older releases equal to their digests.

Release 1.3
-----------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  crossings    6 of 6 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  placement    4 of 4 items passed, 498 s
   PASS  macros       7 of 7 items passed, 523 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  parasitics   3 of 3 items passed, 540 s
   PASS  electrical   19 of 19 items passed, 541 s
   PASS  antenna      1 of 1 items passed, 558 s
   PASS  slack        45 of 45 items passed, 560 s
   PASS  corners      12 of 12 items passed, 569 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  frozen       9 of 9 items passed, 861 s
   PASS  exceptions   3 of 3 items passed, 868 s
   PASS  constrained  19 of 19 items passed, 869 s
   PASS  clocks       16 of 16 items passed, 869 s
   PASS  sdc          23 of 23 items passed, 872 s
   PASS  power        4 of 4 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1173 s
   PASS  ir           2 of 2 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 2098 s
   PASS  lvs          10 of 10 items passed, 2377 s
   PASS  drc          3 of 3 items passed, 3751 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evd-metal: 31 passed; not applicable: levels, faults, record

``[frozen]`` against release 1.2's final DEF passed all nine items (ports,
pins, pin order, outline, placement, base layers, clock tree, met5, via4)
with 0 cells added, removed, resized and moved, and 114 nets rerouted. The
goal ``bench_capped_cycles_per_matrix`` read 10,818 against 12,000, from
``capped_stream`` run from reset with no write to 0x04. Coverage was 99.19%
of lines and 98.28% of branches. The mutants caught 29 of 30 and 16 of 20
control mutants, with the same five survivors as before (8, 91, 94, 95 and
97, which the verification plan discusses).

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup, ``func``
     - +0.559 ns
     - +3.716 ns
     - +4.513 ns
   * - Hold, ``func``
     - +0.361 ns
     - +0.173 ns
     - +0.098 ns
   * - Setup, ``shift``
     - +5.873 ns
     - +8.842 ns
     - +10.089 ns
   * - Hold, ``shift``
     - +0.361 ns
     - +0.173 ns
     - +0.098 ns

These equal release 1.2's in signoff-8 to the picosecond. IR drop was 0.39%
(6.98 mV) at 150.2 mW, DRC 0, LVS clean, antennas 0.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make metal-views-check``
     - Passed; the abstract equals release 1.0's, and the models are within
       8.4 ps of flat timing at every port
   * - ``make metal-checks``
     - Four-state reset passed; 11,724 functional flops on nine chains,
       shift simulated through each; the 128 spare flops listed apart, none
       used; feed-through 128 of 128 bits. Each faulty input failed its
       check, the spare flop with a live data input included.
   * - ``make metal-frozen-bench``
     - Seven of nine runs of the release 1.0 testbench passed on release
       1.3's RTL. ``special`` and ``ring`` failed, as listed (design review
       RR-3 and RM-6).
   * - ``make metal-layers``
     - 36 of 36 fixed layers of the GDS equal release 1.2's, li1 included
   * - ``make metal-layers-case``
     - Failed, as it must, on release 1.2's GDS against release 1.1's
       (13 layers differ)
   * - ``make metal-prove``
     - ``EQUIVALENT``: the final netlist against release 1.3's patched RTL,
       in the checker's replace mode, which leaves registers unpaired. The
       sign-off command's ``equiv`` and ``rtl`` checks compare register by
       register, and both passed.
   * - ``make rc-correlation``
     - 57.8% of 11,389 nets within 10% against 90% (failed, listed), 100 of
       100 paths within 5%
   * - ``make stage-margins``
     - +0.057, +0.067 and -0.022 ns against 0.25, 0.30 and 0.05 ns (passed)

What the run did not do
-----------------------

It signed off only release 1.3. Releases 1.0 to 1.2 were rebuilt and
checked against their digests, but their sign-off configurations were last
run whole in signoff-8. ``make signoff-all`` runs them all, and was not run
for this release. The stall search (``make stall-search``) is not part of
``make signoff``.
