release-2: the release run of release 1.1
=========================================

This run is ``signoff run signoff/evd-eco.toml --release -j 8 --out
build/signoff/release-eco`` in the same clean clone of commit 889d3d8 as
signoff-7, on the ECO layout that signoff-7 had just rebuilt, with the
figures that signoff-7 recorded in ``runs/signoff.csv``. It took 34 minutes
and 45 seconds.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  crossings    6 of 6 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  antenna      1 of 1 items passed, 257 s
   PASS  placement    4 of 4 items passed, 269 s
   PASS  macros       7 of 7 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 314 s
   PASS  electrical   19 of 19 items passed, 317 s
   PASS  slack        45 of 45 items passed, 325 s
   PASS  corners      12 of 12 items passed, 326 s
   PASS  frozen       8 of 8 items passed, 457 s
   PASS  coverage     3 of 3 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 530 s
   PASS  constrained  19 of 19 items passed, 530 s
   PASS  clocks       16 of 16 items passed, 530 s
   PASS  sdc          23 of 23 items passed, 532 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  routing      6 of 6 items passed, 748 s
   PASS  power        4 of 4 items passed, 785 s
   PASS  ir           2 of 2 items passed, 886 s
   PASS  mutants      2 of 2 items passed, 909 s
   PASS  rtl          7 of 7 items passed, 1276 s
   PASS  lvs          10 of 10 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 2072 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS evd-eco: 32 passed; not applicable: levels, faults

The release bars add the record check, whose 19 figures lie within 2% of
signoff-7's. The run judges only the sign-off command's own checks. The
project's rows in ``signoff/pending`` (the RC correlation of nets, the ECO's
stage margins, the frozen testbench's ``ring`` run on the patched RTL and
the global-route overflow of route-7) stay open, so the block is released
but not signed off. The release 1.0 configuration was not run with
``--release`` again, because its layout and figures are release-1's.
