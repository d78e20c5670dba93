Erzurum-EVD project checks
==========================

The project has three checks that the sign-off command does not make. One
simulates the RTL from an unknown power-up state. The other two read a
netlist that the router writes from a layout database. One of them traces and
shifts the nine scan chains, and the other proves the structure of the
feed-through. Each check prints its progress, writes its results under
``build/checks/`` and passes only when it reaches its own PASS line. A missing
file, an unreadable netlist line, a crash or a time-out (600 s) fails it.

The simulator's command lines are kept in ``tools/checks.mk``.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make check-xstate``
     - Four-state reset simulation of the RTL
   * - ``make check-scan``
     - Chain trace and scan shift simulation of a netlist
   * - ``make check-feedthrough``
     - Structural check of the feed-through in a netlist
   * - ``make checks``
     - All three
   * - ``make check-cases``
     - Each check on its faulty input, which must fail

The netlist checks read the placed database by default. For the final
layout, set the stage and the database:

.. code-block:: sh

   make checks CHECK_STAGE=final CHECK_DATABASE=build/flow/layout/results/sky130hd/evd/base/6_final.odb

Results then go to ``build/checks/final/``. The chain lengths always come from
the stitch report ``scan_chains.txt`` of the placement step (``CHECK_CHAINS``).

CI (``make ci``) runs ``make checks`` and ``make check-cases`` on the placed
database at every landing, together with the floorplan check and its
rotated-macro case (``make check-floorplan`` and ``make check-floorplan-case``).
Each check is therefore seen to fail on its faulty input in every CI run.

Release 2.0's floorplan check (``make compact-check-floorplan``) runs the same
script on release 2.0's placed database, against release 1.0's settings and
``flow/compact/config.mk`` and an outline of 60%. ``make
compact-check-floorplan-case`` runs it on six faulty copies, one for each
kind of item, and each must fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Items that fail
   * - ``small_core``
     - 300 um taken off the east side of the core
     - Aspect, starting utilization (67.6%), the east banks' place in the core
   * - ``cell_in_halo``
     - A logic cell moved 2 um beside a queue bank
     - Macro halos
   * - ``pin_east``
     - ``cov_data[0]`` moved to the east edge
     - Pin edges
   * - ``rotated_macro``
     - A queue bank turned to R180
     - Orientation, place in the core and channel of that bank
   * - ``cut_chain``
     - The scan input of the flop ahead of ``scan_out[3]`` cut
     - Chain 3 from its input to its output, flops on the chains
   * - ``met5_signals``
     - Settings that let signals route on met5
     - Routing layers

CI runs both on every landing, with release 2.0's flow through placement and
its early sign-off run (``make compact-early``).

Reset to known outputs
----------------------

``tests/checks/xstate_tb.sv`` runs ``evd`` in four states, so every flop and
every SRAM word starts unknown. Both clocks run at their functional periods
(``clk`` 12.5 ns, ``ring_clk`` 40 ns, started 7 ns apart). Both resets are
asserted from power-up for four ring cycles and released, and every input is
held idle at 0. The bench then waits 43 ring cycles: three for the reset
synchronizers and 40 for the configuration copy. After that it samples the
control outputs in the middle of every main cycle for 400 cycles, and fails
on any unknown bit.

.. list-table::
   :header-rows: 1

   * - Output
     - Judged
     - Reason
   * - ``cov_ready``, ``res_valid``, ``res_first``, ``res_last``
     - Yes
     - Handshake and framing
   * - ``ring_out_valid``
     - Yes
     - Ring framing
   * - ``scan_out``
     - Yes
     - Tied to 0 in the RTL until the chains are stitched
   * - ``feed_out``
     - Yes, at the end
     - ``feed_in`` is driven from power-up, so both stages hold known data
   * - ``res_data``
     - No
     - Comes from SRAM words and data registers without reset, and counts only
       while ``res_valid`` is 1
   * - ``ring_out_data``
     - No
     - Comes from data registers without reset, and counts only while
       ``ring_out_valid`` is 1

The check does not cover a reset of one domain alone, a reset in mid-traffic
or any traffic at all. The top-level testbench covers those.

``make check-xstate-case`` copies the RTL to ``build/checks/xstate_case/`` and
applies ``tests/cases/check_xstate_count_reset.sed``, which deletes the reset
of the receiver's beat buffer count. ``cov_ready`` then stays unknown after
reset, and the check must fail.

Scan chains
-----------

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
50 ns. ``test_mode`` makes both resets follow their pins, which the bench
holds at 1. ``tests/checks/scan_chains.py`` first walks each chain back from
``scan_out[i]`` to ``scan_in[i]`` through buffers, inverters and lockup
latches. It fails on any other cell in the way, on an open scan input, on a
flop whose ``SCE`` is not ``scan_en``, on a flop on the wrong clock or edge,
on an inverting chain, on any scan flop left off the chains and on any flop
without scan. It also fails when a chain differs in order or length from the
stitch report. It writes the report's lengths to ``chains.args`` for the bench.
Spare flops, the sequential cells named ``spare_*`` (release 1.2), are
listed apart in the summary and count neither as chained nor as left off.
The check fails on a spare flop that is on a chain, drives a net from its
output, or has an input on anything but a tie cell.

``tests/checks/scan_shift_tb.sv`` then simulates the netlist in four states
with the kit's functional cell models, without timing, and the macro model
``tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv``. It shifts 160 bits through
all nine chains at once: a walking one, alternating bits, pairs and a
pseudo-random run. Every chain must give out exactly that pattern after
exactly its length in shifts, with no unknown bit, and at no other delay.

Results on the final netlist of route-3 (75,934 instances, 11,660 scan
flops):

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Pattern delay
     - Flops behind clock gates
     - Changes of clock branch
   * - 0
     - ``clk``
     - 1,433
     - 1,433
     - 792
     - 490
   * - 1
     - ``clk``
     - 1,433
     - 1,433
     - 671
     - 400
   * - 2
     - ``clk``
     - 1,433
     - 1,433
     - 1,004
     - 483
   * - 3
     - ``clk``
     - 1,433
     - 1,433
     - 1,023
     - 762
   * - 4
     - ``clk``
     - 1,433
     - 1,433
     - 824
     - 662
   * - 5
     - ``clk``
     - 1,433
     - 1,433
     - 942
     - 770
   * - 6
     - ``clk``
     - 1,433
     - 1,433
     - 1,063
     - 650
   * - 7
     - ``clk``
     - 1,434
     - 1,434
     - 957
     - 508
   * - 8
     - ``ring_clk``
     - 195
     - 195
     - 115
     - 37

No chain passes through a lockup latch, and none needs one, because each
chain stays on one clock. About 63% of the flops sit behind one of the
``sdlclkp`` gates, and each chain moves between gated and free branches of
its clock several hundred times. In shift mode the gates pass the clock
because their ``SCE`` is ``scan_en``. The simulation has no delays, so it
does not show hold at those changes of branch. Shift-mode hold is left to
the sign-off timing of the scan mode after the clock tree is built. Capture
mode is not simulated.

``make check-scan-case`` writes a netlist copy in which
``tests/checks/netlist_fault.py`` leaves the scan input of the middle flop of
chain 3 open. The trace must then fail, and so must the simulation. ``make
check-spares-case``, run on release 1.2's netlist by ``make spares-checks``,
joins the data input of one spare flop to ``rst_n``, and the trace must fail
on it.

Feed-through
------------

``tests/checks/feed_through.py`` walks each ``feed_out[i]`` back to its
source. It must meet exactly two flops, then ``feed_in[i]``. Each flop must
be a plain or scan D flop with no reset, set or enable, clocked on the rising
edge of ``clk`` with no clock gate on the way. A scan flop must select its
scan input by ``scan_en``, so that only ``D`` counts in functional mode.
Only buffers, delay cells and inverters in pairs may stand between the port,
the two flops and the output. Repair builds buffers from inverter pairs, so
an odd inverter count on any of the three segments fails. No flop may serve
two bits.

On the final netlist all 128 bits pass through 256 flops. Repair and hold
repair put two to four inverters and up to two buffers on each input segment,
two to four inverters on each output segment and at most one buffer between
the stages.

``make check-feedthrough-case`` writes a netlist copy with an AND gate of
``rst_n`` ahead of the second stage of bit 5, and the check must fail.

Release digests
---------------

Every release keeps building from the same checkout, and ``make signoff``
signs off only the newest one. ``tests/checks/release_digests.py`` then
checks that each older release's final DEF and GDS are, byte for byte, the
files of that release. ``releases/VERSION.sha256`` lists the SHA-256 of each
file with its path in the build folder, and ``make release-digests-write
RELEASE=VERSION RELEASE_COMMIT=COMMIT`` writes it from a build. ``make
release-digests`` checks the older releases. A missing file, a line that is
neither a comment nor an entry, or a list without entries fails it, as does
any digest that differs. ``make release-digests-case`` changes one byte of a
copy of release 1.0's DEF and must see the check fail on it.

The GDS is written without timestamps, so the same layout streams to the same
bytes. The digests of releases 1.0 to 1.2 were committed with release 1.3, and
those of release 1.3 after its clean run signoff-9. With release 2.0, ``make
signoff`` checks releases 1.0 to 1.3, eight files.
Their DEFs are byte for byte those that the checkout of commit 1f08c07 built
in another folder for run signoff-8, and their GDS equal that build's once
its timestamps are set to zero.

Run record
----------

These figures come from the final database of route-3 (commit e5ef19c) and
the stitch report of its placement, with the netlist checks run on a copy of
both (``make checks`` and ``make check-cases`` with ``CHECK_STAGE=final``).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``check-xstate``
     - Pass. Control outputs known from 25 ns (reset still asserted),
       ``cov_ready`` up 4.9 ring cycles after release. At the end 64 bits of
       ``res_data`` were unknown, ``ring_out_data`` and ``feed_out`` known.
   * - ``check-xstate-case``
     - Fails as it should, with ``cov_ready`` unknown in 399 samples
   * - ``check-scan``
     - Pass, nine chains at their reported lengths, 1,594 shifts on ``clk``
       and 355 on ``ring_clk``
   * - ``check-scan-case``
     - Fails as it should. The trace stops at the open scan input 717 cells
       from ``scan_out[3]``, 1,433 flops are left off the chains, and the
       simulation fails on chain 3.
   * - ``check-feedthrough``
     - Pass, 128 of 128 bits
   * - ``check-feedthrough-case``
     - Fails as it should, at the AND gate ahead of stage 1 of bit 5

All six targets together took 22 s.

Flow targets
------------

Three more targets hold the layout to figures that the sign-off command does
not give. The Erzurum-EVD specification, Implementation, describes them.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Seen to fail
   * - ``make place-modes``
     - Placed setup and hold slack in ``func`` and ``shift``, each mode in a
       session of its own. It reports and judges nothing.
     -
   * - ``make rc-correlation``
     - 90% of the nets over 100 um within 10% of extraction in wire
       capacitance, and the 100 worst setup paths within 5% in delay
     - On route-3 itself (60.4% of the nets)
   * - ``make stage-margins``
     - Each stage's setup loss to sign-off within its margin in
       ``flow/stage_margins.csv``
     - ``make stage-margins-case``, with margins that no run meets

CI does not run ``make stage-margins-case``, because it reads the report of a
whole sign-off run on the routed layout. You run it after ``make signoff``.

Release 3.0 checks
------------------

Release 3.0 adds four checks of its own. Each runs on release 3.0's patched
copy in ``build/low_power`` and has a faulty input that it must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Faulty input
   * - ``make low-power-wrapper``
     - The SRAM bank wrapper alone (``tests/wrapper``), from six power-up
       states with a port forced open: single accesses, bursts, back-to-back
       and same-word accesses, resets in mid-traffic and scan shift. The
       testbench checks read data against a model of the memory and every
       edge at the macro's clock pins apart from the wrapper's own
       assertions, which are on and counted.
     - ``make low-power-wrapper-case``: a gate without the closing edge
       (caught by the assertions and by the edge check) and a gate that
       stops during reset (caught by the edge check and the reset
       assertion)
   * - ``make low-power-traces``
     - Every output of ``evd`` at every edge of ``clk`` and ``ring_clk``, on
       every run of release 1.3's testbench, between release 3.0's RTL and
       release 1.3's (``tests/checks/port_traces.py`` with a trace module
       bound into ``evd``). Both builds run in Verilator, two-state.
     - ``make low-power-traces-case``: one bit of ``res_data`` one cycle
       late
   * - ``make low-power-abstract``
     - Release 3.0's abstract against release 1.0's: size, every pin's
       direction, use, layer and shapes, and the obstructions, leaving out
       the antenna figures of the block's own wires
     - ``make low-power-abstract-case``: a pin moved by one site
   * - ``make low-power-power``
     - The sum of a sign-off power table by unit and kind
       (``flow/power_breakdown.py``), against the run's own figures within
       0.01 mW, with every netlist instance in one row
     - ``make low-power-power-case``: a deleted row, a garbled row, a
       duplicate, a negative leakage, a clock figure moved by 0.05 mW and a
       missing macro clock pin's activity

The port traces do not see what the two RTLs do between edges, values that
a two-state simulation hides, or scan mode, which no run of the testbench
enters. The testbench alone already fails on the delayed output, so the
faulty case shows that the comparison works rather than a fault that only it
finds.
