signoff-13: clean sign-off of release 3.0
=========================================

Command: ``make signoff RUN=signoff-13 SIGNOFF_OPTIONS=--record`` in a fresh
clone of commit f7667d4 with an empty build folder, 15 cores. It ran for
6,260 s (1 h 44 min) and exited 2 on the project's own rows (RC correlation,
stage margins). Its build was not kept in the repository; the excerpts below
were copied from its log and its build folder.

Older releases: the layouts of releases 1.0 to 2.0 were built from the
checkout and their final DEF and GDS equal ``releases/1.0.sha256`` to
``releases/2.0.sha256``.

Sign-off command on ``signoff/evd-low-power.toml``::

    SIGNOFF PASS evd-low-power: 30 passed; not applicable: frozen, levels, faults, record

The per-check lines are in ``runs/signoff-13/verdicts.txt`` (copied from the
log). The clone had no locked files beside it.

Figures (report of the command): setup +0.190 ns (ss_100C_1v60, ``func``),
hold +0.062 ns (ff_n40C_1v95), power 123.92 mW at tt_025C_1v80 (goal at most
130: passed), macro power 84.09 mW (goal at most 90: passed), of which 80 mW
is the assumed 10 mW a macro; clock network 10.25 mW, registers 13.99 mW,
combinational logic 15.59 mW; mean ``clk`` latency 3.408 ns at
ss_100C_1v60 (release 1.3: 3.465 ns, clocks-only run of its layout, so
-0.057 ns, within LP-3's 0.10 ns); die 4,723,388 um2; capped cycles a matrix
10,818 (goal at most 12,000: passed); 60,713 cells by the command's count.

Power by unit and kind, and the macro ports' activity: written by
``flow/power_breakdown.py`` (``make low-power-power``) from this run's
per-instance table; copied to ``runs/signoff-13/power_breakdown.rst`` and
``runs/signoff-13/macro_ports.rst`` (generated files; the generator is
``flow/power_breakdown.py``). The faulty table of ``make low-power-power-case``
failed as it must.

Own checks (beside the command, 4 cores): views check and its faulty inputs,
abstract equal to release 1.0's pin for pin and its moved-pin case, floorplan
check and six faulty cases, netlist checks, the SRAM wrapper's unit test and
its two faulty wrappers, the port-trace comparison (12 of 12 runs equal at
the ports with release 1.3's RTL in 4.8 min; with ``delayed_output.patch``
the comparison failed in 12 of 12 runs, first in ``workload`` at clk cycle
8854), and the equivalence proof (EQUIVALENT, replace mode, registers not
paired). All passed.

Project rows that failed:

* RC correlation with release 1.0's table: 58.4% of 11,140 nets over 100 um
  within 10% (target 90%), and 50 of the 100 worst setup paths within 5%
  (target 100), median error +5.1%. The 50 paths missed are in the rotation
  pipeline's products and the QR core's wide sums. Cause found by reading the
  run: the estimate is made on the global-route database, and release 3.0's
  sizing step after detailed route (``5_4_tuned``) added 975 cells, resized
  3,082 and rerouted 9,958 nets, so nets that it split keep their whole
  pre-route wire in the estimate (estimated slack about -0.8 ns on these
  paths where extraction gives +0.2 to +0.3 ns). Not repaired in this
  release; listed in ``signoff/pending``.
* Stage margins: placement +0.538 ns against sign-off +0.190 ns, a loss of
  0.348 ns over the margin of 0.25 ns (FAIL); clock tree +0.327 ns (loss
  0.137, within 0.30); global route +0.181 ns (loss -0.009, within 0.05).
  Listed in ``signoff/pending`` (low_power_stage_margins). A post-route
  sizing step was needed and was run; it did not recover the placement
  margin.

Not run: ``make signoff-all`` (six configurations); releases 1.0 to 2.0 were
last signed off whole in their own runs.
