accept-2: first sign-off of release 4.1
=======================================

``make accept-signoff RUN=accept-2 SIGNOFF_CORES=11 THREADS=4`` ran in the
project folder on run accept-1's layout, from the working tree of commit
39cb94b with ``views/4.1`` not yet committed, in 41 min 5 s. It judged the
layout before the release commit, so that a miss could still be mended
before the clean run.

The sign-off command passed every check but one::

   PASS  bench        16 of 16 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 694 s
   PASS  drc          3 of 3 items passed, 2079 s
   SIGNOFF FAIL evd-accept (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

``record`` failed because ``runs/signoff.csv`` had no row for the new
configuration: "run once with --record, and commit it". The clean run with
``SIGNOFF_OPTIONS=--record`` writes it. The project's own checks beside it
passed: views check and its faulty inputs, abstract equal to release 1.0's
pin for pin, floorplan check and its six faulty cases, netlist checks with
their faulty inputs, wrapper test and its three faulty wrappers, the
transaction comparison with release 4.0 (12 of 12 runs equal, 0 of 12 with
the flipped result bit), the equivalence proof (EQUIVALENT), and the power
breakdown with its faulty tables. ``make accept-stage-margins`` passed with
every stage gaining slack to sign-off.

.. list-table:: Sign-off figures, release 4.1 (accept-2) beside release 4.0 (signoff-14)
   :header-rows: 1

   * - Figure
     - Release 4.1
     - Release 4.0
   * - Setup, ``func``, ss_100C_1v60
     - +0.575 ns
     - +0.392 ns
   * - Hold, ``func``, ff_n40C_1v95
     - +0.054 ns
     - +0.070 ns
   * - Mean ``clk`` latency, ss_100C_1v60
     - 3.636 ns
     - 3.393 ns
   * - Power at tt_025C_1v80, workload
     - 136.04 mW
     - 137.06 mW
   * - Cells by the command's count
     - 65,835
     - 65,258
   * - Nets over 100 um within 10%
     - 53.9%
     - 53.5%

The RC correlation of nets failed as in release 4.0 (53.9% of the nets
within 10% against 90%, 100 of 100 paths within 5%), so ``make
accept-signoff`` exited 2. Its rows in ``runs/rc.csv`` and
``runs/stage_margins.csv`` are this run's.

The clock tree of release 4.1 is 0.24 ns longer at the slow corner than
release 4.0's, with the same settings. The tree step's logs of both layouts
(release 4.0's from signoff-15's build) show why: the tree builder's sink
clustering, which follows the placement, formed 698 leaf clusters for
``clk`` where release 4.0 had 952, so each leaf buffer drives more registers.

.. list-table:: The ``clk`` tree after the tree step, ss_100C_1v60
   :header-rows: 1

   * - Figure
     - Release 4.1
     - Release 4.0
   * - Clock buffers, leaf buffers
     - 921, 698
     - 1,175, 952
   * - Latency, first to last register
     - 3.147 to 3.356 ns
     - 2.949 to 3.122 ns
   * - Largest slew at a register
     - 195.1 ps
     - 165.9 ps

The longer tree costs no setup or hold margin at sign-off, and no latency
bound applies to the 100 MHz part, so the settings stay release 4.0's and
the chip is timed with release 4.1's views.
