signoff-15: clean sign-off of release 4.1
=========================================

Command: ``make signoff RUN=signoff-15 SIGNOFF_OPTIONS=--record`` in a fresh
clone of commit b8aa688 with an empty build folder, 15 cores. It ran for
4,155 s (1 h 9 min) and exited 2 on the project's RC row alone. The layouts
of the eight releases took about 36 minutes. Its build was not kept in the
repository; the excerpts below were copied from its log and its build folder.

Older releases: the layouts of releases 1.0 to 4.0 were built from the
checkout, and their final DEF and GDS equal ``releases/1.0.sha256`` to
``releases/4.0.sha256`` (14 of 14 files); the same check on a DEF with one
byte changed failed, as it must. Release 4.1's DEF and GDS from this build
are the digests of ``releases/4.1.sha256``; its DEF and GDS equal those of
run accept-1, built in the working folder.

Sign-off command on ``signoff/evd-accept.toml``::

    SIGNOFF PASS evd-accept: 30 passed; not applicable: frozen, levels, faults, record

The per-check lines are in ``runs/signoff-15/verdicts.txt`` (copied from the
log). ``record`` wrote the configuration's first 17 rows to
``runs/signoff.csv``.

Figures (report of the command): ``clk`` at 10.0 ns; setup +0.575 ns
(ss_100C_1v60, ``func``), hold +0.054 ns (ff_n40C_1v95); shift mode setup
+1.642 ns; power 136.04 mW at tt_025C_1v80 with the workload at 10 ns, macro
power 85.09 mW, of which 80 mW is the assumed 10 mW a macro; IR drop 0.34%
(6.12 mV); mean ``clk`` latency 3.636 ns at ss_100C_1v60, spread 0.421 ns,
port registers within 0.218 ns; coverage 99.19% of lines and 98.19% of
branches, mutants 93.3% killed (control 75.0%); cycles a matrix 8,737,
rotation interval 8, capped cycles 10,818 (goals at most 12,000, 10 and
12,000: passed); die 4,723,388 um2; 65,835 synthesized cells, 64,977 by the
size check (buffers and ties aside), 92,896 placed; no router violation.

Power by unit and kind, and the macro ports' activity: written by
``flow/power_breakdown.py`` (``make accept-power``) from this run's
per-instance table, and copied to ``runs/signoff-15/power_breakdown.rst`` and
``runs/signoff-15/macro_ports.rst`` (generated files; the generator is
``flow/power_breakdown.py``).

Own checks (beside the command, 4 cores):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Views check, abstract against release 1.0's, and their faulty inputs
     - Passed (457 pins and the obstructions equal); each faulty input failed
   * - Floorplan check and its six faulty cases
     - Passed; each faulty case failed
   * - Netlist checks (four-state reset, scan chains and shift, feed-through)
     - Passed; each faulty input failed
   * - SRAM wrapper test with resets in mid-burst
     - Passed; its three faulty wrappers failed
   * - Transaction comparison with release 4.0
     - 12 of 12 runs equal; the flipped result bit failed in 12 of 12
   * - Equivalence of the final netlist with release 4.1's patched RTL
     - EQUIVALENT (replace mode, registers not paired one to one)
   * - Power breakdown and its faulty inputs
     - Passed; each faulty table failed
   * - ACCEPT edge test (``make accept-edge``) and its faulty input
     - Passed on release 4.1's RTL at every offset from -4 to +4; on release
       4.0's RTL it failed with the frame at offset +0 lost, as it must
   * - Placed cells (``make accept-cells``)
     - 92,896 placed standard cells (56,269 logic gates, 11,755 flops and
       latches, 217 clock gates, 23,053 buffers and inverters, 597 hold
       delay cells, 48 ties, 61 antenna diodes, 896 spares)
   * - RC correlation, estimate on the final netlist routed again
     - Nets over 100 um: **53.9% of 11,654 within 10%, against 90% (open)**;
       100 of 100 worst setup paths within 5%
   * - Stage margins
     - Placement +0.480, clock tree +0.531, global route +0.369 and detailed
       route +0.420 ns against sign-off's +0.575 ns: losses -0.095, -0.044,
       -0.206 and -0.155 ns, within 0.25, 0.30 and 0.05 ns (PASS)

::

    rc_correlation: FAIL, 53.9% of the nets within 10% against 90%, 100.0% of the paths within 5% against 100%
    stage_margins: PASS, every stage within its margin

The sizing step after routing changed no cell, because every path was over
its 0.40 ns margin (run accept-1). The repair stage added 2 buffers and
resized 2 cells for two slew pins.

The placed counts of release 4.0 (95,109) and release 3.0 (73,846) in the
README were counted with ``flow/cell_count.py`` on this build's final DEF of
each, which equal their digests. The ``tool:`` row ``metal_li1_held`` was
tried once more on this build's release 1.3 layout with sign-off 1.6d
(``--only frozen``, li1 in a copy of the table): the same 47 contacts were
counted as changes of li1, 9 of 10 items passed, so the row stays open.

Not run: ``make signoff-all``, so releases 1.0 to 4.0 were checked against
their digests and not signed off again.
