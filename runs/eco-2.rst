eco-2: the functional ECO of release 1.1
========================================

This run took the first functional ECO on the layout of record, route-7,
which the frozen sources rebuild in ``build/flow``. The patch in ``eco/``
adds the ring register ROTATION_LIMIT. Make applied it to a copy of the
sources, synthesized the copy, copied the changed cones into route-7's
routed database and built the ECO layout in ``build/eco``. Before this run a
``make gds`` from the frozen sources rebuilt route-7, and its final DEF came
out byte for byte as the one of record. The GDS differs only in its header's
date. All layout sessions ran on eight threads.

Synthesis and cones
-------------------

The patched copy synthesizes to 60,513 cells with 11,724 registers, 64 more
than the frozen RTL, and synthesis proved its own steps. ``flow/eco_cones.py``
found 34 changed register inputs and 64 new registers:

.. code-block:: text

   eco_cones: 34 register and output pins changed, 64 registers new, 0 removed
   eco_cones: cones: 411 gates to copy, 407 nets joined to the routed block
   eco_cones: patch: 483 cells added (64 flops, 8 clock buffers), 483 nets added, 1940 pins connected
   eco_cones: sweep: 244 cells of the routed block drive nothing and are removed

The changed inputs are the QR core's state bit 3, cap flag, chase count and
block bounds (17), the ring node's ``config_send`` and its 16 read-data
registers. The new registers are ROTATION_LIMIT in the ring node, 16 bits of
the held word and of the main domain's copy in the configuration crossing,
and the limit that the job sequencer takes at each matrix start.

Patch and repair
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added / removed / resized / moved
     - Nets rerouted
     - Setup / hold at ss, hold at ff (ns)
   * - Patch (``flow/eco_patch.tcl``)
     - 483 / 244 / 0 / 0
     - 1,350
     - -1.332 / 0.398, 0.099
   * - Repair, round 1
     - 56 / 0 / 9 / 1 new cell
     - 481
     - 0.161 / 0.398, 0.099
   * - Repair, round 2
     - 1 / 0 / 1 / 0
     - 208
     - 0.181 / 0.398, 0.099
   * - Repair, round 3
     - 1 / 0 / 0 / 0
     - 5
     - 0.181 / 0.398, 0.099

The slack is the ECO stage's own, on OpenRCX extraction of each round's
input. Before the first round the copied cones missed setup on 3 ends and
broke the slew limit on 186 pins, because their gates stand where the
estimate put them and not where a placer would. No cell of the frozen layout
moved. Two of the resized cells belong to the frozen layout (``_064402_`` and
``_064517_``, each one size smaller). The detailed router left no violation
after each step. The worst setup end is ``u_qr_core.block_first[1]`` at
0.18 ns, whose copied cone holds the deflation search, and every other end
has 0.34 ns or more.

What failed on the way
----------------------

The first version of the script joined a copied cone to any net of the
routed block with the same signature over uniform random vectors. The whole
sign-off run on that layout failed the gate-level testbench on the final
netlist and the equivalence of 17 of 11,724 registers:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload,cases=cases: ... ERROR case 0 header: 0000000104030000, expected 0000000004030000
   FAIL  equiv        5 of 6 items passed
           fail registers: 17 of 11724 registers' next states differ from the synthesised netlist: u_qr_core.block_first[0], ...

A monitor in the gate-level testbench showed the QR core chasing a 2 x 2
block without end until the chase cap flagged the matrix. The block
registers' cones had been joined to nets that differ from the new netlist's
only when a deflation test (an 18-bit value within 2 of zero) is true, which
uniform random vectors never make true. The script now joins only at
registers, clock gates, macros and ports, through buffers and pairs of
inverters, or at nets of at most six sources whose every combination the
vectors hold, and three quarters of its vectors are biased. With biased vectors alone
five read-data registers of the ring node no longer showed as changed, since
only one address of 256 reaches them, so an input that a new register
reaches now counts as changed as well.

The same run's clocks check failed on the clock slew at the typical corner,
242 ps against 150, on new ring-domain flops that the script had hung on the
nearest leaf by the leaf buffer's place, far from the flops. Hanging three new
flops on each leaf by the place of its registers left 155.8 ps on a leaf of the
configuration copy's gated tree. Every new flop now hangs on a new leaf
buffer beside the nearest leaf's buffer, and the clocks check passes. A third
attempt copied the reset multiplexer of test mode into the cones, which
loaded the ``ring_rst_n`` and ``test_mode`` pin buffers, so that repair resized
one and the abstract's antenna figures of two pins changed. The small-support
join keeps the reset on the frozen reset tree, and the abstract now equals
release 1.0's.

Checks on the ECO netlist
-------------------------

``make eco-checks``: the four-state reset run passes on the patched RTL, all
11,724 flops lie on the nine chains (chains 5 and 6 on ``clk`` hold 1,449, the
ring chain 227), the shift run passes through every chain, and the
feed-through passes 128 of 128 bits. Each check fails on its faulty input.
``make eco-prove`` proves the ECO's final netlist equal to the patched RTL
(``EQUIVALENT``, 30 s on four threads). ``make eco-frozen-bench`` passes eight
of the frozen testbench's nine runs on the patched RTL. Its ``ring`` run fails
because it reads 0x04 as an unused address (design review RR-3).

Not run here: the RC correlation and stage margins on the ECO layout, which
the clean ``make signoff`` of signoff-7 runs.
