release-1: the release run of commit eb18d58
============================================

This run is ``signoff run signoff/evd.toml --release -j 12 --out
build/signoff/release`` in the same clean clone of commit eb18d58 as
signoff-6, on the layout that signoff-6 had just rebuilt, with the figures that
signoff-6 recorded in ``runs/signoff.csv``. It took 34 minutes and 41 seconds.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        13 of 13 items passed, 43 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  crossings    6 of 6 items passed, 144 s
   PASS  antenna      1 of 1 items passed, 182 s
   PASS  placement    4 of 4 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  macros       7 of 7 items passed, 230 s
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  slack        45 of 45 items passed, 331 s
   PASS  corners      12 of 12 items passed, 336 s
   PASS  gatesim      18 of 18 items passed, 503 s
   PASS  power        4 of 4 items passed, 565 s
   PASS  mutants      2 of 2 items passed, 590 s
   PASS  routing      6 of 6 items passed, 689 s
   PASS  exceptions   3 of 3 items passed, 689 s
   PASS  constrained  19 of 19 items passed, 692 s
   PASS  clocks       16 of 16 items passed, 692 s
   PASS  sdc          23 of 23 items passed, 695 s
   PASS  ir           2 of 2 items passed, 731 s
   PASS  rtl          7 of 7 items passed, 1101 s
   PASS  lvs          10 of 10 items passed, 1265 s
   PASS  drc          3 of 3 items passed, 2066 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evd: 31 passed; not applicable: frozen, levels, faults

The release bars held, and the record check found all 18 figures within 2% of
those that signoff-6 wrote. The command did not refuse the release, because
nothing on its own pending list is open. The two open items of the project,
the RC correlation of nets (58.7% against 90%) and the global-route overflow
(594 edges), are rows under keys of the project's own in
``signoff/pending``, which the command lists but does not judge. By the
requirements' definition, which asks for both correlation figures to hold on
the signed-off run, the block is therefore released at commit eb18d58 but is
not signed off.

The same notes as in signoff-6 apply: metal density is not checked, the SRAM
macros are black boxes in DRC and LVS, the scan outputs are compared only with
``scan_en`` at 0, and no [[fault]] entry is listed.
