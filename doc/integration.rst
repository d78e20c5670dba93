Erzurum-EVD integration notes
=============================

Erzurum-EVD is delivered as one hard block, ``evd``, for the top level of the
radar SoC. This note tells you what the block needs from the chip and what it
gives. The ports and their protocols are in the Erzurum-EVD interface, and the
layout figures in the Erzurum-EVD specification, Implementation.

Views
-----

``make views`` writes every view from the final routed database into
``build/views/out/``. None of them is committed, because make rebuilds each
one from the checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Merge at the top level
   * - Abstract LEF
     - Placement and routing of the top level
   * - Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - Timing of the top level, one corner per view
   * - Netlist, with and without physical cells
     - Simulation and LVS of the top level
   * - SPEF at each corner
     - Flat timing across the block boundary
   * - SDC of the ``func`` and ``shift`` modes, and ``common.sdc``, which both read
     - The block's own constraints, as signed off

The mode files read the port budgets against the mean clock arrival through
the sign-off command's ``sdc.tcl``, so reading them as they are needs that
command's installation. The Liberty views carry the budgets' effect on the
block side and need nothing else.

Placement at the top level
--------------------------

The block is a 2:1 rectangle, long east-west. Place it unrotated, so that its
pins keep their edges:

* West: the covariance port and ``feed_in``, facing the covariance estimator
  and the Doppler FFT.
* East: ``feed_out``, facing the CFAR detector.
* North: the result port.
* South: the register ring, both clocks, both resets and the test ports.

Signal pins are on met2 and met3. The block routes signals on met1 to met4
only and leaves met5 to the chip, apart from its own supply straps.

Power
-----

The block's supply pins are its met5 straps (nets ``VDD`` and ``VSS``), which end
at the west and east edges of the core. Join the chip's grid to their ends on
both edges. The block's static drop is analysed with its sources there, and
its share of the 3% limit is what the sign-off run reports as ``ir_drop_pct``.
Because drops of the levels add, the chip's own grid must stay within what is
left of the 3% (54 mV at 1.8 V) after the block's figure. The eight SRAM
macros take their supplies (``vccd1``, ``vssd1``) from the same straps.

Clocks and resets
-----------------

``clk`` (80 MHz) and ``ring_clk`` (25 MHz) are unrelated and enter the block
unbuffered. Each port has its own clock tree inside the block. Port budgets
count from the mean clock arrival at the block's registers, so the chip's tree
must deliver ``clk`` to the block's clock pin aligned with the registers of the
estimator, the FFT, the detector and the consumer that the ports face.

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronized on
assertion and on release inside the block, so hold each one low for at least
three cycles of its own clock. Either may be asserted alone. What each does is
in the Erzurum-EVD interface, Resets.

Register ring
-------------

The block is node 6'h2A of the chip's register ring. Every word passes it with
exactly one ``ring_clk`` cycle of latency, so add one cycle to the ring's round
trip for it.

Feed-through
------------

The block owns two register stages of the Doppler sample bus, on ``clk``, with
no reset and no logic. The FFT must present each word 6.0 ns before the clock
edge (input budget) and the detector receives it at most 6.0 ns after the edge
(output budget), two cycles after it entered.

Test
----

In scan shift, drive ``scan_en`` and ``test_mode`` to 1 and run both clocks at
20 MHz. There are eight chains on ``clk`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one on ``ring_clk`` (bit 8), stitched by place. The
chains' lengths are in the flow's stitch report. In functional mode hold both
test inputs at 0.
