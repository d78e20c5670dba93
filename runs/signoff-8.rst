signoff-8: a clean make signoff of three releases
=================================================

This run is ``make signoff RUN=signoff-8 SIGNOFF_OPTIONS=--record`` in a
fresh clone of commit 1f08c07, the release commit of release 1.2, beside the
locked limits and with its build folder empty, on the 15 cores and 48 GB of
the project's machine. It took 170 minutes and 46 seconds and exited with an error on the
project's listed misses below.

The three layouts were built one after the other in 20 minutes. Their final
DEFs are byte for byte those of an earlier build of the same scripts in
another folder, and releases 1.0 and 1.1 wrote the same figures to
``runs/signoff.csv`` as signoff-7 did. The sign-off streams then ran two at
a time, seven cores each: release 1.2 and release 1.1 first, ending 4,723
and 4,792 seconds after the streams began, and release 1.0 when the first
of them ended, ending 8,996 seconds after. DRC took most of each
stream (4,118 seconds of release 1.2's sign-off run, with another run
beside it). An earlier try of the same command with all three streams at once
and five cores each stopped when the kernel ended release 1.2's sign-off run
for memory, after its first 11 checks had passed, so the streams now run two
at a time.

Release 1.2
-----------

The sizing step found release 1.1's worst path and resized five gates, and
the spare step placed 896 spares, with the figures of run spares-1. The
ECO stage added two slew buffers and then found nothing violated. On release
1.2's netlist the four-state reset run passed, all 11,724 functional flops
lie on the nine chains and shift through them, the 128 spare flops were
listed apart with their inputs tied and outputs open, and the feed-through
passed 128 of 128 bits. Each check failed on its faulty input, the spare
flop with a live data input included. The equivalence checker proved the
final netlist equal to release 1.1's patched RTL (``EQUIVALENT``). The views
check passed, with an abstract equal to release 1.0's.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  crossings    6 of 6 items passed, 350 s
   PASS  coverage     3 of 3 items passed, 418 s
   PASS  grid         7 of 7 items passed, 426 s
   PASS  placement    4 of 4 items passed, 479 s
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  antenna      1 of 1 items passed, 555 s
   PASS  parasitics   3 of 3 items passed, 628 s
   PASS  electrical   19 of 19 items passed, 631 s
   PASS  slack        45 of 45 items passed, 650 s
   PASS  corners      12 of 12 items passed, 664 s
   PASS  macros       7 of 7 items passed, 693 s
   PASS  frozen       8 of 8 items passed, 995 s
   PASS  exceptions   3 of 3 items passed, 1130 s
   PASS  clocks       16 of 16 items passed, 1132 s
   PASS  constrained  19 of 19 items passed, 1132 s
   PASS  sdc          23 of 23 items passed, 1137 s
   PASS  gatesim      24 of 24 items passed, 1392 s
   PASS  routing      6 of 6 items passed, 1432 s
   PASS  power        4 of 4 items passed, 1435 s
   PASS  ir           2 of 2 items passed, 1700 s
   PASS  mutants      2 of 2 items passed, 1710 s
   PASS  rtl          7 of 7 items passed, 2381 s
   PASS  lvs          10 of 10 items passed, 2718 s
   PASS  drc          3 of 3 items passed, 4118 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evd-spares: 31 passed; not applicable: levels, faults, record

Releases 1.1 and 1.0
--------------------

Release 1.1 rebuilt with the figures of signoff-7 and gave ``SIGNOFF PASS
evd-eco: 31 passed``. Its equivalence proof, own checks and views passed,
and the release 1.0 testbench on its patched RTL passed eight of nine runs
and failed ``ring`` on address 0x04, as before (design review RR-3).
Release 1.0 rebuilt route-7 and gave ``SIGNOFF PASS evd: 30 passed``, with
its own checks, views and stage margins passing as in signoff-7. Its DRC
took 3,728 seconds, alone on the machine for most of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup / hold, ``func``, ss_100C_1v60 (ns)
     - +0.181 / +0.358
     - +0.559 / +0.360
   * - Setup / hold, ``func``, tt_025C_1v80 (ns)
     - +3.717 / +0.171
     - +3.716 / +0.172
   * - Setup / hold, ``func``, ff_n40C_1v95 (ns)
     - +4.514 / +0.097
     - +4.513 / +0.097
   * - Setup / hold, ``shift``, ss, tt, ff (ns)
     - +5.875 / +0.358, +8.843 / +0.171, +10.090 / +0.097
     - +5.874 / +0.360, +8.843 / +0.172, +10.090 / +0.097
   * - TNS, every mode and corner
     - 0
     - 0
   * - ``clk`` latency, skew, port skew at ss_100C_1v60 (ns)
     - 3.464, 0.296, 0.157
     - 3.465, 0.297, 0.157
   * - Placed cells
     - 72,480
     - 73,378, with 896 spares
   * - Cell area, final utilization
     - 790,817 um2, 51.2%
     - 800,520 um2, 51.4%
   * - Static drop (worst rail), power on the workload at tt_025C_1v80
     - 0.39% (6.98 mV), 150.2 mW
     - 0.39% (6.98 mV), 150.2 mW
   * - DRC, router violations, LVS, antennas
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - Coverage, lines and branches
     - 99.19%, 98.28%
     - 99.19%, 98.28%
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Frozen table: cells added, removed, resized, moved, nets rerouted
     - 541, 244, 2, 0, 1,745 (against release 1.0)
     - 898, 0, 5, 2, 1,106 (against release 1.1)
   * - Nets over 100 um within 10%, paths within 5%
     - 57.9% of 11,387, 100 of 100
     - 57.8% of 11,389, 100 of 100

The stage margins, taken after the streams against route-7's placement,
clock-tree and global-route reports:

.. code-block:: text

   stage_margins: sign-off setup slack 0.559 ns                              (release 1.2)
   stage_margins: placement      setup +0.616 ns, loss to sign-off +0.057 ns, within its margin of 0.25 ns
   stage_margins: clock tree     setup +0.626 ns, loss to sign-off +0.067 ns, within its margin of 0.30 ns
   stage_margins: global route   setup +0.537 ns, loss to sign-off -0.022 ns, within its margin of 0.05 ns
   stage_margins: PASS, every stage within its margin
   stage_margins: sign-off setup slack 0.181 ns                              (release 1.1)
   stage_margins: placement      setup +0.616 ns, loss to sign-off +0.435 ns, FAIL: over its margin of 0.25 ns
   stage_margins: clock tree     setup +0.626 ns, loss to sign-off +0.445 ns, FAIL: over its margin of 0.30 ns
   stage_margins: global route   setup +0.537 ns, loss to sign-off +0.356 ns, FAIL: over its margin of 0.05 ns
   stage_margins: sign-off setup slack 0.568 ns                              (release 1.0)
   stage_margins: PASS, every stage within its margin

The RC correlation of nets failed on every layout, as in signoff-7, and
stands in ``signoff/pending`` with release 1.1's stage margins, the frozen
testbench's ``ring`` run and route-7's global-route overflow. The run wrote
the three configurations' figures to ``runs/signoff.csv`` with ``--record``.

Not checked by this run: metal density (sign-off's note), the inside of the
SRAM macros in DRC and LVS (black boxes), and the scan outputs in the
equivalence and RTL checks (compared with ``scan_en`` at 0 only). No
[[fault]] entry is listed. Figures on paths that touch the SRAMs rest on
their typical-only view and are estimates.
