rc-1: why the wire capacitance of the estimates spreads
========================================================

On route-3, 60.4% of the 12,097 nets over 100 um had an estimated wire
capacitance within 10% of extraction, against the 90% of the requirements.
This record finds where the two part, tries the fixes that the causes allow,
and says what limits the figure. The diagnosis was made on route-3 (the saved
database of the layout of record) and repeated on rc-base, a layout of the
current RTL built by the same flow with the same values, and on rc-1, the
current RTL rebuilt with the values that came out of it. It is repeatable with
``flow/rc_diagnosis.py``, which reads the folder of ``make rc-correlation``,
the final DEF and the macro LEF::

   python3 flow/rc_diagnosis.py --estimate build/flow/rc --extracted build/flow/rc/extracted.spef \
     --def RESULTS/6_final.def --lef build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --values flow/layer_rc.tcl --extract-log build/flow/rc/extract.log \
     [--without-fill build/flow/rc/extracted_without_fill.spef] [--guides RESULTS/route.guide]

``flow/rc_extract.tcl`` writes the extraction without fill when
``RC_WITHOUT_FILL`` is set. The script fails when either side holds more than
wire capacitance, when the estimate differs from the per-layer values times
the global-route lengths, or when the extraction is not at the maximum rules.
Given the platform's values in place of those that made the estimate, it
failed as it should (the estimate lay 6.70% from them).

The comparison
--------------

Both sides hold wire capacitance alone. In both SPEF files every net's total
equals the sum of its ground and coupling entries, with no pin capacitance
(``PIN_CAP NONE``), and the estimate equals the per-layer values times the
global-route lengths (0.00% at the median). The extraction uses the kit's
``rules.openrcx.sky130A.max.calibre``, which is what sign-off takes for setup
at ss_100C_1v60. The estimates serve that corner.

OpenRCX does not read the fill of the DEF. An extraction of route-3 with the
``FILLS`` section removed was identical to the one with it, and on rc-base
the removal of all 506,568 fill shapes changed no net. Sign-off extracts the
same final DEF, so its timing sees no fill either, and this extraction is the
right reference. Note that the real wafer has the fill, so every figure here,
sign-off's included, leaves out what the fill adds to the wires.

Where the two part
------------------

Two effects spread the error, and they partly cancel.

The lengths of the estimate are not those of detailed routing. The estimate
is 20% longer than the routed wire at the median on route-3, and only 18.1%
of the nets lie within 10% in length. The global route itself is not at
fault: its guides come to 0.977 of the routed length at the median (10% of
the nets below 0.888, 10% above 1.054), and 82.6% of the nets lie within
10%. The extra length comes from the router's estimate itself, and it grows
with the crowding around the net (see the table below). The estimate also
puts vertical wire on met2 where detailed routing uses met4 (route-3: 800 mm
against 578 mm on met2, 423 mm against 486 mm on met4), and a net's routed
length lies on the layer of the estimate for 85% at the median and for 40% or
less on a tenth of the nets.

The capacitance per micrometre of routed wire is not one value per layer. It
follows the track use around each wire on its own layer, in tiles of one
gcell. Per-layer values fitted against the routed lengths themselves bring
only 72.0% of route-3's nets within 10%, and a second value per layer for the
track use brings 87.8%. On wires in tiles under a quarter full the estimate is
9% high, and above 55% it is 4% low, although the estimate there is 30%
longer than the wire.

.. list-table:: Route-3 with the route-2 values, by track use on the net's own layer
   :header-rows: 1

   * - Track use
     - Nets
     - Within 10%
     - Median error
     - Share of misses
     - Estimate length over routed
   * - under 0.25
     - 987
     - 44.1%
     - +8.9%
     - 11.5%
     - 0.981
   * - 0.25 to 0.35
     - 2,005
     - 56.3%
     - +3.9%
     - 18.3%
     - 1.136
   * - 0.35 to 0.45
     - 4,652
     - 63.5%
     - -1.1%
     - 35.4%
     - 1.201
   * - 0.45 to 0.55
     - 3,474
     - 63.8%
     - -4.1%
     - 26.2%
     - 1.247
   * - 0.55 and over
     - 979
     - 58.2%
     - -3.7%
     - 8.5%
     - 1.301

No region, length or fanout holds the misses. The central band (6,489 nets)
and the middle column (4,474) have 60.5% and 62.3% within 10%, the macro
channels and the areas beside macro pins about 52% with estimates 6% to 7%
high. Nets with 10 loads or more are 3.5% high and those with one load 1.6%
low, both with 56% to 57% within. Clock nets (1,008) are 7.8% high with 48.4%
within. Nets mostly on met1 are 10% high, those mostly on met3 or met4 about
6% low. rc-base and rc-1 showed the same pattern in every bin.

The track use that matters varies over tens of micrometres. Taken over tiles
of 27.6 um it explains the spread almost as well as over one gcell (86.7%
within 10% with the second value, against 87.8%), over 110.4 um less (79.5%)
and over 441.6 um hardly at all (72.8%, against 72.0% without it). The spread
therefore comes from the local crowding of the logic, not from the
floorplan's regions.

Attempts
--------

Unless the table says otherwise, each attempt was fitted on route-3 and
judged on rc-base, whose estimate was made again with the new values and timed
against the same extraction.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Fitted on
     - Judged on
     - Nets within 10%
     - Paths within 5%
   * - Least squares against global-route lengths (route-2 values)
     - route-2
     - route-3 / rc-base
     - 60.4% / 60.6%
     - 100 / 100
   * - Values fitted for the share within 10% (rc-share)
     - route-3
     - rc-base
     - 62.0%
     - 100
   * - The router's own lone and crowded factor on each layer, fitted for the share (rc-crowding)
     - route-3
     - rc-base
     - 62.3%
     - 100
   * - A fresh global route before the estimate, values fitted for the share
     - route-3
     - rc-base
     - 58.2%
     - 100
   * - The share-fitted values in the flow, layout rebuilt (rc-1)
     - route-3
     - rc-1
     - 62.3%
     - 100

Fitting for the share weights each net by its relative error and lets nets
that lie far off drop out, so that the values serve the figure that is
judged, not the sum of squares that long nets rule. It gains 1.4 points
(met3 rises from 0.1712 to 0.1802 fF/um, the others move by 1.7% or less).
``make rc-correlation`` now fits this way, and ``--fit squares`` gives the old
method. rc-1 rebuilt the current RTL with these values in every stage.

.. code-block:: text

   rc_correlation: 11957 nets over 100 um, 62.3% within 10% of extraction, median error +0.8%, with flow/layer_rc.tcl
   rc_correlation: 100 worst setup paths, 100.0% within 5% of extraction, median error +0.9%

Global route of rc-1 left 363 gcell edges over the adjusted capacity by 374
tracks, and detailed route ended with no violation and no antenna. Setup
slack at global route was 0.865 ns and hold slack 0.096 ns.

.. list-table:: Before and after, on the current RTL
   :header-rows: 1

   * - Run
     - Values
     - Nets over 100 um
     - Within 10%
     - Median error
     - Paths within 5%
   * - rc-base
     - route-2, least squares
     - 12,257
     - 60.6%
     - -1.2%
     - 100
   * - rc-1
     - route-3, fitted for the share
     - 11,957
     - 62.3%
     - +0.8%
     - 100

The router can price each layer with one factor for a lone wire and one for
a crowded wire, from the crowding of the global route. With the factors set
its estimate also takes shorter paths, 1.057 of the routed length at the
median with 70.3% of the nets within 10% in length. Fitted on route-3 this
brought 62.7% there and 62.3% on rc-base, no more than the plain values,
because the global route's crowding follows the routed track use only
loosely and the layers still differ net by net. It is not kept, since it
binds the values to one router.

A global route made afresh just before the estimate gave the same lengths
as the stored one (1.204 of the routed length at the median), so the stored
routes are not at fault, and the share fell.

Three fixes at the global route could not be made or did not help:

- Finer gcells. The router keeps its 6.9 um grid whatever grid the database
  holds, so the guides stayed at 6.9 um.
- A layer split nearer detailed routing. With adjustments of 0.6 on met2 and
  none on met4 the global route of route-3 moved 130 mm of vertical wire to
  met4, but the share of each net's length on its routed layer stayed at 0.82
  (0.81 before) and the edges over the adjusted capacity rose from 530 to
  4,476 in the same test. No layout was built from it.
- Clock values apart. The router's estimate of global routes takes every net
  by its layers' values and ignores a separate value for clock wire: setting
  it to under a third of met3's changed no net of rc-base.

What limits the figure
----------------------

Per-layer values cannot follow a capacitance per micrometre that moves by
half between sparse and crowded tiles, and the estimate's lengths are off by
more than 10% on most nets. Even with the routed lengths known exactly, one
value per layer brings 72% of the nets within 10%, and only a second value
per layer for the crowding comes near the 90% (87.8% on route-3, 86.9% on
rc-base, 86.8% on rc-1). With the global route's lengths, no per-layer value set that was
tried passes 63%. The 100 worst setup paths stayed within 5% in every
attempt, since their delay rests on cells more than on wire.

The layout of record
--------------------

The flow of route-5 was then built twice from commit cb3a48e, once with the
route-2 values (route-5, the layout of record) and once with the share-fitted
values in every stage (route-6). Each was correlated by ``make
rc-correlation``, which now fits for the share.

.. list-table::
   :header-rows: 1

   * - Run
     - Values
     - Nets over 100 um
     - Within 10%
     - Paths within 5%
     - Setup after placement / sign-off-like extraction (ns)
     - Global-route edges over
   * - route-5
     - route-2, least squares
     - 11,319
     - 58.6%
     - 100
     - 0.726 / 0.844
     - 687
   * - route-6
     - route-3, fitted for the share
     - 11,407
     - 61.0%
     - 100
     - 0.682 / 0.412
     - 451

route-6 gained 2.4 points, but it lost 0.27 ns of setup from placement to the
extraction of its ECO stage, over the placement margin of 0.25 ns, so the
share-fitted values were not taken into the layout of record, and
``flow/layer_rc.tcl`` keeps the route-2 values. The per-layer lengths of
route-5 fitted to route-5 itself reach 60.2%.

Not checked
-----------

Sign-off was not run on rc-base, rc-1 or route-6. The figures of rc-base, rc-share, rc-crowding and
rc-1 are from layouts of the current RTL. The attempts with the router's own
factors and with a fresh global route were estimates of rc-base made by
scripts outside the flow, and the layer-split and gcell tests were global
routes of route-3 alone.
