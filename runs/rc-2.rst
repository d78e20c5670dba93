rc-2: which resistances the estimates should use
================================================

On route-7, ``make rc-correlation`` fits resistances of 1.7651 and 3.4967
ohm/um to met1 and met2, against the 0.8929 ohm/um of the estimates, and
0.2279 and 0.2589 ohm/um to met3 and met4, against 0.1567 ohm/um. The
per-layer table handed to the next blocks still holds the platform's values.
This record splits the extracted resistance into wires and vias, compares
each net's estimated resistance with extraction, and says which values the
next blocks should use.

Every figure is from route-7, the layout of record. The inputs are its final
DEF and the estimate, length probes, OpenRCX extraction (maximum rules) and
path table of its ``make rc-correlation``. The estimate's resistance was
measured by eleven more probes, written by ``flow/rc_estimate.tcl`` with
``RC_RESISTANCE`` set on route-7's global-route database and the values in
use. Each probe puts 1 kohm per micrometre or per via on one layer, so a
net's summed resistors give its resistive length or via count there. The
estimate that the same run wrote again was equal to route-7's byte for byte.
``make rc-resistance`` writes the probes and then runs the comparison, which
is the new resistance part of ``flow/rc_diagnosis.py``. On route-7's files
the comparison was run as follows::

   python3 flow/rc_diagnosis.py --estimate build/flow/rc --extracted build/flow/rc/extracted.spef \
     --def RESULTS/6_final.def --lef build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --values flow/layer_rc.tcl --extract-log build/flow/rc/extract.log --guides RESULTS/route.guide \
     --resistance build/flow/rc

The probes took 16 s and the diagnosis about a minute, on one thread each.

What the extraction charges
---------------------------

.. code-block:: text

   kit's rules li1 90.98, met1 to met4 1.6647 1.6647 0.2322 0.2322 ohm/um
   in use met1 to met4 0.8929 0.8929 0.1567 0.1567 ohm/um, vias 9.249 4.500 3.369 0.377 ohm
   extraction by routed length alone, nets over 100 um: 1.7651 3.4967 0.2279 0.2589 ohm/um
   extraction by length and via count, 76607 nets: 1.6677 1.6728 0.2317 0.2308 ohm/um, vias 15.603 0.585 0.382 0.223 ohm, median error 0.58%
   with a value for each wire's ends: 1.6647 1.6647 0.2322 0.2322 ohm/um, 0.233 0.233 0.070 0.070 ohm a wire, vias 15.469 0.232 0.234 0.070 ohm, median error 0.001%
   vias with the kit's wire values 15.594 0.629 0.400 0.196 ohm, halves 15.595 0.628 0.396 0.204 and 15.592 0.630 0.404 0.189
   nets over 100 um, of their summed resistors: 66.0% wire, 31.5% mcon, 2.5% other vias

OpenRCX charges every wire the resistance per micrometre of the kit's
maximum rules (``rules.openrcx.sky130A.max.calibre``) over its drawn length,
which runs half a width past each end. It charges no via cut, because the
tech LEF gives the cut layers no resistance. Each mcon costs 15.47 ohm, the
0.17 um of li1 under it at 90.98 ohm/um, and each other via costs about one
more wire end. Counted this way, the model matches the nets to 0.001% at the
median.

The platform's values are the tech LEF's sheet resistances (0.125 and
0.047 ohm per square) at minimum width. The rules charge 1.86 times as much
on met1 and met2 and 1.48 times as much on met3 and met4. Even the kit's
minimum rules charge 0.937 ohm/um on met1.

The fitted 1.77 and 3.50 ohm/um hold the mcons. They are 31.5% of the summed
resistance of the nets over 100 um, a net's mcon count follows its pins, and
so do its met1 and met2 stubs. A fit by length alone therefore moves the
mcons onto met1 and met2. With the via counts beside the lengths, the fit
comes within 0.6% of the rules on every layer. Both sides are compared as
summed resistors, which is not a net's resistance from driver to sink. The
summed wire resistors of a tree are still its per-layer values times its
whole length, so the sum serves to set per-layer values, and the path check
below covers delay.

The estimate against extraction
-------------------------------

The estimate equals the values in use times the probes (0.00% at the median).
The table rebuilds it from the probes with each set of values, for the 11,350
nets over 100 um.

.. list-table:: Estimated over extracted summed resistance, route-7
   :header-rows: 1

   * - Values
     - Within 10%
     - Median error
     - 10% of nets below
     - 10% of nets above
   * - In use (platform's)
     - 10.3%
     - -25.8%
     - -54.9%
     - +10.0%
   * - Kit's wire values, vias in use
     - 37.5%
     - -0.4%
     - -37.7%
     - +71.7%
   * - Kit's wire values, vias fitted to extraction (recommended)
     - 39.1%
     - +1.1%
     - -39.2%
     - +67.8%
   * - Fitted by length alone, vias in use
     - 14.9%
     - +27.2%
     - -27.4%
     - +139.5%
   * - Fitted to this estimate for the share
     - 37.3%
     - -1.7%
     - -39.0%
     - +48.3%

To check the rebuild, the estimate was written once more with the
recommended values, from a copy of ``flow/layer_rc.tcl`` outside the project
with only the resistances changed. It matched the rebuild within 0.014% on
all 76,604 nets. OpenSTA then timed the 100 worst setup paths with it
(``flow/rc_paths.tcl``).

.. list-table:: 100 worst setup paths, route-7
   :header-rows: 1

   * - Values
     - Within 5%
     - Median error
     - Largest error
   * - In use
     - 100
     - +0.33%
     - 2.99%
   * - Recommended
     - 100
     - +0.40%
     - 2.99%

Why the spread stays
--------------------

The estimate's wires are as long as the routed ones. Its resistive length is
1.008 of the routed length at the median (10% of the nets below 0.946, 10%
above 1.059). What differs is the layer. The global route puts 699.8 mm on
met2 where detailed routing puts 578.9 mm, and 397.6 mm on met4 against
519.9 mm. Net by net, the share of length on met1 and met2 differs by more
than 40 points for a tenth of the nets each way, and these layers cost 7.2
times as much per micrometre as met3 and met4. With the estimate's own length
laid on the routed layers, 98.5% of the nets would lie within 10%, and with
the routed lengths 99.9%. The estimate's via counts are close enough
(86,455 mcons against 86,506).

No set of per-layer values removes a spread that comes from the choice of
layer. The values fitted to this estimate for the share reach 37.3%, below
the kit's, with met4 at 0.0701 ohm/um and via3 at 3.28 ohm, which no
extraction supports.

Note for the capacitance. The capacitance probes of the same estimate read
1.228 times its resistive length at the median. The 20% of extra length that
rc-1 found points to capacitance that the estimate adds beyond its wires,
not to longer wires. This record does not follow it further.

Recommendation
--------------

The next blocks should estimate with the kit's maximum-rule resistances and
with via values that match the extraction:

.. list-table::
   :header-rows: 1

   * - Layer or via
     - In use
     - Recommended
   * - met1, met2
     - 0.8929 ohm/um
     - 1.6647 ohm/um
   * - met3, met4
     - 0.1567 ohm/um
     - 0.2322 ohm/um
   * - mcon
     - 9.249 ohm
     - 15.6 ohm
   * - via, via2, via3
     - 4.500, 3.369, 0.377 ohm
     - 0.63, 0.40, 0.20 ohm

These are what sign-off's extraction charges, so the median error falls from
-25.8% to +1.1% and the share within 10% rises from 10.3% to 39.1%. The
fitted 1.77 and 3.50 ohm/um must not be used, because they count the mcons a
second time when the estimate adds its own. ``flow/layer_rc.tcl`` keeps the
platform's resistances, since it is an input of the frozen layout.

Checks on bad inputs
--------------------

The resistance part fails when the extraction's fitted wire resistance lies
more than 2% from the rules that the extraction log names, when the estimate
lies more than 1% (median) from the values times the probes, or when a probe
is missing. Each was seen to fail once on route-7's files:

.. code-block:: text

   rc_diagnosis: FAIL, the extracted wire resistance lies 10.5% from the rules on met2
   rc_diagnosis: FAIL, the estimate's resistance holds more than the values of .../values.tcl
   rc_diagnosis: FAIL, no resistance probe for li1, met1, met2, met3, met4, met5, mcon, via, via2, via3, via4 in .../empty

The first had every resistor of the extracted SPEF raised by 10%, the second
was given the recommended values against the estimate made with the values
in use (36.56% apart), and the third an empty folder. Without
``--resistance`` the script prints what it printed before, line for line.

Not checked
-----------

No layout was built with the recommended values, so their effect on repair,
on the stage losses and on the global route is unknown. The estimate with
them and its path timing are the only runs that used them. No figure here,
sign-off's included, holds the resistance of the via cuts, which the tech
LEF does not give. The hold corner was not looked at. Nothing was fitted on a
second layout, but the per-via values of either half of route-7's nets agree
within 0.02 ohm.
