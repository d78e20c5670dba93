signoff-14: clean sign-off of release 4.0
=========================================

Command: ``make signoff RUN=signoff-14 SIGNOFF_OPTIONS=--record`` in a fresh
clone of commit c9e4a97 with an empty build folder, 15 cores. It ran for
7,351 s (2 h 3 min) and exited 2 on the project's own rows. Its build was not
kept in the repository; the excerpts below were copied from its log and its
build folder.

Older releases: the layouts of releases 1.0 to 3.0 were built from the
checkout, and their final DEF and GDS equal ``releases/1.0.sha256`` to
``releases/3.0.sha256`` (12 of 12 files). Release 4.0's DEF and GDS from this
build are the digests of ``releases/4.0.sha256``; a build of the same flow in
the working folder gave the same two digests.

Sign-off command on ``signoff/evd-fast.toml``::

    SIGNOFF PASS evd-fast: 30 passed; not applicable: frozen, levels, faults, record

The per-check lines are in ``runs/signoff-14/verdicts.txt`` (copied from the
log).

Figures (report of the command): ``clk`` at 10.0 ns; setup +0.392 ns
(ss_100C_1v60, ``func``), hold +0.070 ns (ff_n40C_1v95); power 137.06 mW at
tt_025C_1v80 with the workload at 10 ns, macro power 85.09 mW, of which 80 mW
is the assumed 10 mW a macro; IR drop 0.35% (6.30 mV); mean ``clk`` latency
3.393 ns at ss_100C_1v60; cycles a matrix 8,737, rotation interval 8, capped
cycles 10,818 (goals at most 12,000, 10 and 12,000: passed); die 4,723,388
um2; 65,258 cells by the command's count; no router violation.

Power by unit and kind, and the macro ports' activity: written by
``flow/power_breakdown.py`` (``make fast-power``) from this run's
per-instance table, and copied to ``runs/signoff-14/power_breakdown.rst`` and
``runs/signoff-14/macro_ports.rst`` (generated files; the generator is
``flow/power_breakdown.py``). The integration notes (Release 4.0) set them
beside release 3.0's.

Own checks (beside the command, 4 cores):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Views check, abstract against release 1.0's, and their faulty inputs
     - Passed; each faulty input failed
   * - Floorplan check
     - **Failed** on one item: starting utilization 46.52% against release
       1.0's 46% within 0.5. Release 4.0 keeps release 1.0's core, and its
       synthesis at 10 ns is larger. Commit f9bdbbf gives release 4.0 its
       own 46.5%, and the check run again on this build's placed database
       passed all 117 items. The six faulty cases failed as they must.
   * - Netlist checks (four-state reset, scan chains and shift, feed-through)
     - Passed; each faulty input failed
   * - SRAM wrapper test with resets in mid-burst
     - Passed; its three faulty wrappers failed
   * - Transaction comparison with release 3.0
     - 12 of 12 runs equal, every offset 0; the flipped result bit failed in
       12 of 12
   * - Equivalence of the final netlist with release 4.0's patched RTL
     - EQUIVALENT (replace mode, registers not paired one to one)
   * - Power breakdown
     - Passed, its table equal to the command's figures
   * - Power breakdown's faulty inputs
     - **Failed**: the script's clean copy was read at 12.5 ns and refused (5
       passed, 2 failed). Commit 33f7b87 takes the run's own period, and the
       script run again on this build passed 7 of 7.
   * - RC correlation, estimate on the final netlist routed again
     - Nets over 100 um: **53.5% of 12,028 within 10%, against 90% (open)**;
       100 of 100 worst setup paths within 5%
   * - Stage margins
     - Placement +0.520, clock tree +0.617, global route +0.324 and detailed
       route +0.360 ns against sign-off's +0.392 ns: losses +0.128, +0.225,
       -0.068 and -0.032 ns, within 0.25, 0.30 and 0.05 ns (PASS)

The sizing step after routing was needed: without it the routed block read
+0.176 ns and placement would have lost 0.34 ns. It resized 30 cells, added 6
and rerouted 1,509 nets for +0.399 ns (run fast-2). The repair stage added 3
buffers and resized 2 cells for two slew misses.
