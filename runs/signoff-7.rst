signoff-7: a clean make signoff of release 1.1
==============================================

This run is ``make signoff RUN=signoff-7 SIGNOFF_OPTIONS=--record`` in a fresh
clone of commit 889d3d8, the release commit of release 1.1, beside the locked
limits and with its build folder empty. It took 92 minutes and 50 seconds and
exited with an error, on the listed misses below.

Release 1.0
-----------

The frozen sources rebuilt route-7 to GDS, and the own checks (four-state
reset, scan shift through all nine chains, feed-through), the views and their
checks passed. The sign-off run of ``signoff/evd.toml`` gave ``SIGNOFF PASS
evd: 30 passed``, with every figure equal to signoff-6's: setup +0.568 ns and
hold +0.099 ns in ``func``, 72,183 placed cells, 0.39% static drop. The RC
correlation gave 58.7% of 11,350 nets within 10% and 100 of 100 paths within
5%, and every stage stayed within its margin, as in signoff-6.

Release 1.1
-----------

The functional ECO then rebuilt in ``build/eco`` with the figures of eco-2:
34 changed inputs and 64 new flops, 483 cells added and 244 removed by the
patch, and three repair rounds, the last with nothing to repair. The
release 1.0 testbench on the patched RTL passed eight of nine runs and failed
``ring`` on address 0x04 (design review RR-3). The equivalence checker proved
the ECO's final netlist equal to the patched RTL (``EQUIVALENT``). On the ECO
netlist the four-state reset run passed, all 11,724 flops lie on the nine
chains and shift through them, and the feed-through passed 128 of 128 bits.
Each check failed on its faulty input. The ECO's abstract equals release
1.0's, and its timing models agree with flat timing at the ports.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  crossings    6 of 6 items passed, 166 s
   PASS  antenna      1 of 1 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  grid         7 of 7 items passed, 293 s
   PASS  placement    4 of 4 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 363 s
   PASS  electrical   19 of 19 items passed, 364 s
   PASS  slack        45 of 45 items passed, 371 s
   PASS  corners      12 of 12 items passed, 373 s
   PASS  macros       7 of 7 items passed, 425 s
   PASS  coverage     3 of 3 items passed, 462 s
   PASS  frozen       8 of 8 items passed, 528 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  routing      6 of 6 items passed, 761 s
   PASS  exceptions   3 of 3 items passed, 768 s
   PASS  clocks       16 of 16 items passed, 769 s
   PASS  constrained  19 of 19 items passed, 770 s
   PASS  sdc          23 of 23 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 982 s
   PASS  rtl          7 of 7 items passed, 1239 s
   PASS  lvs          10 of 10 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 2214 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evd-eco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-7, as signoff-6)
     - Release 1.1 (signoff-7)
   * - Setup / hold, ``func``, ss_100C_1v60 (ns)
     - +0.568 / +0.398
     - +0.181 / +0.358
   * - Setup / hold, ``func``, tt_025C_1v80 (ns)
     - +3.713 / +0.193
     - +3.717 / +0.171
   * - Setup / hold, ``func``, ff_n40C_1v95 (ns)
     - +4.511 / +0.099
     - +4.514 / +0.097
   * - Setup / hold, ``shift``, ss, tt, ff (ns)
     - +5.931 / +0.398, +8.866 / +0.193, +10.101 / +0.099
     - +5.875 / +0.358, +8.843 / +0.171, +10.090 / +0.097
   * - TNS, every mode and corner
     - 0
     - 0
   * - ``clk`` latency, skew, port skew at ss_100C_1v60 (ns)
     - 3.451, 0.290, 0.153
     - 3.464, 0.296, 0.157
   * - Clock slew at tt_025C_1v80
     - 135.4 ps
     - 135.4 ps
   * - Placed cells, synthesized cells, registers
     - 72,183, 60,474, 11,660
     - 72,480, 60,505, 11,724
   * - Cell area, final utilization
     - 787,655 um2, 51.1%
     - 790,817 um2, 51.2%
   * - Static drop (worst rail), power on the workload at tt_025C_1v80
     - 0.39% (6.98 mV), 150.1 mW
     - 0.39% (6.98 mV), 150.2 mW
   * - DRC, router violations, LVS, antennas
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - Coverage, lines and branches
     - 98.96%, 98.08%
     - 99.19%, 98.28%
   * - Mutants, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 16 of 20
   * - ``bench_cycles_per_matrix``, ``bench_capped_cycles_per_matrix``
     - 8,737, not measured
     - 8,737, 10,801
   * - Frozen table: cells added, removed, resized, moved, nets rerouted
     - not judged
     - 541, 244, 2, 0, 1,745
   * - Nets over 100 um within 10%, paths within 5%
     - 58.7% of 11,350, 100 of 100
     - 57.9% of 11,387, 100 of 100

The ECO's own RC correlation and stage margins failed:

.. code-block:: text

   rc_correlation: FAIL, 57.9% of the nets within 10% against 90%, 100.0% of the paths within 5% against 100%
   stage_margins: placement      setup +0.616 ns, loss to sign-off +0.435 ns, FAIL: over its margin of 0.25 ns
   stage_margins: clock tree     setup +0.626 ns, loss to sign-off +0.445 ns, FAIL: over its margin of 0.30 ns
   stage_margins: global route   setup +0.537 ns, loss to sign-off +0.356 ns, FAIL: over its margin of 0.05 ns

The RC correlation of the ECO layout uses route-7's global-route estimate,
since the ECO has no global route of its own, so the ECO's new nets have no
estimate and are left out. The stage margins compare route-7's stage reports
with the ECO's sign-off slack. Its worst path ends at
``u_qr_core.block_first[1]`` through the copied cone of the deflation
search, which no stage of the frozen flow placed or timed, and the ECO stage
repairs violations only. Both stand in ``signoff/pending`` with the frozen
testbench's ``ring`` run. The run wrote both configurations' figures to
``runs/signoff.csv`` with ``--record``.

Not checked by this run: metal density (sign-off's note), the inside of the
SRAM macros in DRC and LVS (black boxes), the scan outputs in the
equivalence and RTL checks (compared with ``scan_en`` at 0 only), and the
96-chase cap, which no matrix of the testbench reaches. No [[fault]] entry
is listed. Figures on paths that touch the SRAMs rest on their typical-only
view and are estimates.
