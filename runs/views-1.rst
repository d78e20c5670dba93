views-1: hand-off views and their first checks
===============================================

This run builds the hand-off views of the routed layout at commit bf41d82
with ``make views VIEWS_THREADS=2`` and checks them with ``make -j 2
views-check``. Two faults were found and mended, and the abstract and the
three timing models were committed under ``views/``.

Abstract covered its own pins
-----------------------------

The abstract writer obstructs each occupied layer over the whole block, and
the signal pins on met2 and met3 lay under that obstruction, so the chip's
router would have found no way onto any of them. The new abstract check
reported every pin:

.. code-block:: text

   views_abstract: FAIL met2 obstruction (0.0, 0.0, 3062.68, 1542.24) lies within 0.14 um of pin res_data[26]
   views_abstract: FAIL, 455 faults

``flow/views.tcl`` now replaces the met2 and met3 obstruction with the die
less every pin grown by the layer's spacing (241 and 332 rectangles).

Model hold of res_ready
-----------------------

Through the slow model, ``res_ready`` met hold 85.8 ps worse than the flat
block did in OpenSTA. The router's own flat timing agreed with its model, so
the gap lay between the two timers. On that path one ``o22ai_1`` takes the
same signal on two inputs. The router treats such inputs as changing at the
same time and took 83 ps off the gate's early delay
(``tools/logs/views-1.txt``). OpenSTA and sign-off do not, and
``tools/views_timer.tcl`` now turns it off for the models.

Results
-------

.. list-table:: Largest slack difference, model less flat (ps)
   :header-rows: 1

   * - Corner and kind
     - Before
     - After
   * - ss_100C_1v60, input hold
     - -85.8 (``res_ready``)
     - -3.3
   * - tt_025C_1v80, input hold
     - -58.7 (``res_ready``)
     - -1.3
   * - ff_n40C_1v95, input hold
     - -34.7 (``res_ready``)
     - -0.8
   * - ss_100C_1v60, output setup
     - -11.2
     - -11.2
   * - Abstract check
     - 455 faults
     - pass

The other kinds stayed within 3.9 ps of flat timing, and no path leads from
an input to an output at any corner. The full table is in the specification,
Hand-off views. The output setup gap at ss_100C_1v60 remains, on the
pessimistic side, and the check allows 15 ps there.

.. code-block:: text

   views_timing: ss_100C_1v60: output setup: largest difference -11.2 ps at res_last
   views_timing: PASS
   views_abstract: PASS
   PASS  rebuilt      4 of 4 items passed, 1 s

``make views-check-case`` failed each of the five edited copies as it
should: a pin moved off the west edge, met3 obstructed over the pins, a met5
obstruction, a setup arc of ``cov_last`` on the falling edge and an arc from
``cov_valid`` straight to ``cov_ready``. A second ``make views`` gave a
byte-identical abstract and models. ``make views`` took 2.5 minutes and
``make -j 2 views-check`` 75 seconds.

Sign-off's ``rebuilt`` check was run alone (``--only rebuilt``). No whole
sign-off run was made. The shift mode, the GDS, the SPEF and the netlists were
not checked.
