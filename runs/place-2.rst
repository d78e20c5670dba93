place-2: one lane, and a conclusive equivalence proof
=====================================================

This run rebuilt the design with one lane (RTL commit a161a12) from synthesis
through placement and ran ``make ci-flow``. It decided the form of the
equivalence job that CI runs.

Synthesis gave 65,337 cells, 12,142 of them registers, and 649,420 um2 of
cells beside the macros. Placement and its repair at both corners left a setup
slack of 0.628 ns and a hold slack of 0.143 ns on ideal clocks:

.. code-block:: text

   [INFO FLW-0950] 3_6_place: setup_wns 0.628 setup_tns 0.000 hold_wns 0.143 hold_tns 0.000

Equivalence
-----------

In place-1 the proof of the placed netlist gave no answer, and a second attempt
was still searching after 12 minutes. The job read only the synthesis stages
and required the netlist to match every value that the reference leaves
unknown. The reference leaves values unknown where the RTL reads past the end
of a 15-entry array, so no netlist can match them all.

Synthesis now also writes its register hints, which include the stages, and the
job reads that folder. The job treats an unknown value of the reference as free
to take any value, as the reference writer asks for such findings. The wall
budget is 600 s, so a proof that stalls fails CI instead of holding it up.

.. list-table::
   :header-rows: 1

   * - Proof of the placed netlist
     - place-1
     - place-2
   * - Verdict
     - no answer (exit 2), then none after 12 min
     - equivalent (exit 0)
   * - Time of ``make prove-place``
     - over 12 min
     - 54 s

The verdict line is in ``tools/logs/place-2.txt``.

CI time
-------

``make ci-flow`` on the placed design took 4 min 21 s: the floorplan check
passed all 112 items, sign-off's early check gave SIGNOFF PARTIAL with lock,
exceptions, constrained, sdc and the tap rule passing, and the proof passed.
From a clean checkout of the later RTL commit d23bf99, the whole of
``make ci-flow`` took 5 min 48 s on 8 threads, from synthesis to the proof.
