signoff-4: the same layout with the phase-timed testbench
=========================================================

This was a whole ``signoff run signoff/evd.toml --record -j 14`` at commit
edf65a1, on the layout of route-3. Against signoff-3 only the testbench and
its case summaries had changed. The workload run now times the reduction and
the rest of each matrix against the specified phase lengths, and the case
summaries give the cycle counts of one lane. It ended in SIGNOFF PASS after
43 minutes, DRC again the last check to finish.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 503 s
   PASS  lvs          10 of 10 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 2568 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS evd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check that passed in signoff-3 passed again, with the same figures, so
``runs/signoff.csv`` did not change. The mutant draw caught 16 of the 20
control mutants, against 15 in signoff-3, since the workload run now catches
mutant 101. Coverage stayed at 98.9% of lines and 98.1% of branches, and the
bench figures at 8,737 cycles a matrix, a rotation interval of 8 and a sweep
gap of 24.
