signoff-6: a clean make signoff of the release commit
=====================================================

This run is ``make signoff RUN=signoff-6 SIGNOFF_OPTIONS=--record`` in a
fresh clone of commit eb18d58, the release commit, with its build folder
empty. It rebuilt every stage from synthesis to GDS, and the final DEF and the
abstract LEF came out equal to those of route-7, byte for byte. It then ran
the project's checks on the final netlist (four-state reset, scan shift
through all nine chains, the feed-through), the hand-off views and their
checks, the whole sign-off run with ``-j 12``, the RC correlation and the
stage margins. It took 41 minutes and exited with an error, on the RC
correlation alone.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        13 of 13 items passed, 45 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  crossings    6 of 6 items passed, 135 s
   PASS  antenna      1 of 1 items passed, 168 s
   PASS  placement    4 of 4 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  grid         7 of 7 items passed, 227 s
   PASS  macros       7 of 7 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   19 of 19 items passed, 298 s
   PASS  slack        45 of 45 items passed, 306 s
   PASS  corners      12 of 12 items passed, 306 s
   PASS  gatesim      18 of 18 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  constrained  19 of 19 items passed, 566 s
   PASS  clocks       16 of 16 items passed, 572 s
   PASS  routing      6 of 6 items passed, 609 s
   PASS  sdc          23 of 23 items passed, 611 s
   PASS  power        4 of 4 items passed, 618 s
   PASS  ir           2 of 2 items passed, 701 s
   PASS  rtl          7 of 7 items passed, 967 s
   PASS  lvs          10 of 10 items passed, 1170 s
   PASS  drc          3 of 3 items passed, 1921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evd: 30 passed; not applicable: frozen, levels, faults, record

   rc_correlation: 11350 nets over 100 um, 58.7% within 10% of extraction, median error -0.5%, with flow/layer_rc.tcl
   rc_correlation: 100 worst setup paths, 100.0% within 5% of extraction, median error +0.3%
   rc_correlation: FAIL, 58.7% of the nets within 10% against 90%, 100.0% of the paths within 5% against 100%

   stage_margins: placement      setup +0.616 ns, loss to sign-off +0.048 ns, within its margin of 0.25 ns
   stage_margins: clock tree     setup +0.626 ns, loss to sign-off +0.058 ns, within its margin of 0.30 ns
   stage_margins: global route   setup +0.537 ns, loss to sign-off -0.031 ns, within its margin of 0.05 ns
   stage_margins: PASS, every stage within its margin

The lock was compared with the limits beside the clone. The run wrote its
figures to ``runs/signoff.csv`` with ``--record``, so later runs are held
to them.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
   * - Setup / hold, ``func``, ss_100C_1v60 (ns)
     - +0.568 / +0.398
   * - Setup / hold, ``func``, tt_025C_1v80 (ns)
     - +3.713 / +0.193
   * - Setup / hold, ``func``, ff_n40C_1v95 (ns)
     - +4.511 / +0.099
   * - Setup / hold, ``shift``, ss_100C_1v60 and ff_n40C_1v95 (ns)
     - +5.931 / +0.099
   * - TNS, every mode and corner
     - 0
   * - ``clk`` latency, skew, port skew at ss_100C_1v60 (ns)
     - 3.451, 0.290, 0.153
   * - Clock slew at tt_025C_1v80
     - 135.4 ps, against 150 ps
   * - Placed cells, synthesized cells, registers
     - 72,183, 60,474, 11,660
   * - Cell area, final utilization
     - 787,655 um2, 51.1%
   * - Die
     - 3,062.68 um by 1,542.24 um, 4,723,388 um2
   * - Static drop (worst rail), power on the workload at tt_025C_1v80
     - 0.39% (6.98 mV), 150.1 mW of which 104.6 mW in the macros
   * - DRC, router violations, LVS, antennas
     - 0, 0, clean, 0
   * - Coverage, lines and branches
     - 98.96%, 98.08%
   * - Mutants, all and control
     - 29 of 30, 15 of 20
   * - Nets over 100 um within 10%, paths within 5%
     - 58.7% of 11,350, 100 of 100

Not checked by this run: metal density (sign-off's note), the inside of the
SRAM macros in DRC and LVS (black boxes), and the scan outputs in the
equivalence and RTL checks (compared with ``scan_en`` at 0 only). No
[[fault]] entry is listed, so the faults check had nothing to run.
