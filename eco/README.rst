Functional ECO patches
======================

This folder holds the change to the sources that a functional ECO makes, as
patches for ``patch -p1`` from the root of the project. Each patch contains
the RTL change, the model change and the testbench change that tests it,
with any case files that the patched generator writes. Make applies the
patches to a copy of the sources for each release, never to ``rtl/`` or
``tb/`` themselves, so that the frozen design still rebuilds from its own
sources. The Erzurum-EVD specification, Implementation, section
"Functional ECO", describes how the change is taken on the routed block.

.. list-table::
   :header-rows: 1

   * - Patch
     - Release
     - Change
   * - ``rotation_limit.patch``
     - 1.1
     - Ring register ROTATION_LIMIT at 0x04, reset 512, copied to the main
       domain with the configuration and applied at the next matrix start;
       the QR core ends a matrix when its rotations reach it. The testbench
       gains the runs ``limit``, ``limit_reset`` and ``capped_stream``, and
       the model and case generator take the limit.
   * - ``rotation_limit_reset.patch``
     - 1.3
     - ROTATION_LIMIT resets to 321. Bits 0, 6, 8 and 9 are stored inverted
       in the ring register and the main domain's copy, whose flops keep
       their reset value of 512, and the job sequencer's copy takes them
       inverted again. The model's reset limit becomes 321, the case files
       are written again, and the runs ``limit``, ``limit_reset`` and
       ``capped_stream`` test the new reset value.

   * - ``low_power.patch``
     - 3.0
     - Each macro clock pin behind a clock gate in the SRAM wrapper, which
       passes the selected cycles, one closing edge after each burst and
       every edge of reset (through the flop ``in_reset``), with the
       wrapper's assertions; the banks' address, write-data and read-data
       registers, the rotation pipeline's delay line, products and write
       request behind gates of their own; the deepest clock gates of the
       lanes, the estimator, the phase unit, the u file, the result buffer
       and the QR products split by register stage. The wrapper and
       ``matrix_queue``, ``vector_store`` take ``rst_n`` and ``test_enable``.
       The testbench, model and cases are unchanged.
   * - ``fast.patch``
     - 4.0
     - The main reset synchronizer keeps its two stages and gives its second
       stage to 14 regions, one for each unit on the main clock. Each region
       has a third-stage flop of its own (``reset_release``) with the
       ``test_mode`` bypass after it, so every region leaves reset on the
       same edge, one ``clk`` cycle later than in release 3.0. The top-level
       smoke test reads the job sequencer's region reset. The testbench,
       model and cases are unchanged.
   * - ``accept.patch``
     - 4.1
     - The covariance receiver keeps the ACCEPT value from which it raised
       ``cov_ready`` in a flop beside it (``ready_accept``) and opens a frame
       on a taken ``cov_first`` beat by that value, so a frame start taken
       in the cycle in which a copy with ACCEPT at 0 arrives opens its frame.
       ``model.receiver`` states which ACCEPT value a beat carries. The
       testbench and cases are unchanged, and the test of the change is
       ``tests/accept``.

Make applies release 1.1's patch alone to ``build/eco/src``, and release
1.1's patch and then release 1.3's to ``build/metal/src``. Make applies
those two and then release 3.0's to ``build/low_power/src``, and all three and
then release 4.0's to ``build/fast/src``, and all four and then release
4.1's to ``build/accept/src``. Release 1.2
changes the layout alone (setup margin and spare cells), so it has no patch
of its own and builds on release 1.1's patched copy.

To change a patch, apply it to a clean checkout of the frozen sources, edit
there, and write the patch again with ``git diff`` (after ``git add -N`` for
new files).
