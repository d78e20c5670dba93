power-2: release 3.0's power by unit and kind
=============================================

This run measured release 3.0's layout 9 of run low-power-1, built by
``make low-power-gds`` at 8 threads from the files of commit e74aa50, with
sign-off's power, clocks, slack, electrical, routing and antenna checks
alone (``signoff run signoff/evd-low-power.toml --only
power,clocks,slack,electrical,routing,antenna``, 10 cores, 12.5 min). Each of
them passed. ``make low-power-power`` summed the power table as in power-1;
its kind totals equal the report's to 0.0001 mW. The layout of record, layout
11, adds a reset flop to each wrapper (design review LP-8) and builds its
tree with other settings; its figures are in signoff-11.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: power_mw=124.45 setup_slack_ns=0.41752 hold_slack_ns=0.089968

.. list-table:: Sign-off figures, release 3.0 beside release 1.3 (power-1 and signoff-9)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 1.3
   * - ``power_mw``, goal at most 130
     - 124.45
     - 150.21
   * - ``macro_power_mw``, goal at most 90
     - 84.09
     - 104.64
   * - Clock network, registers, logic (mW)
     - 11.63, 13.92, 14.82
     - 12.47, 18.10, 15.00
   * - Setup, ``func``, ss / tt / ff (ns)
     - +0.418 / +3.593 / +4.408
     - +0.559 / +3.716 / +4.513
   * - Hold, ``func``, ss / tt / ff (ns)
     - +0.368 / +0.186 / +0.090
     - +0.361 / +0.173 / +0.098
   * - Mean ``clk`` latency, ss_100C_1v60 (ns)
     - 3.503
     - 3.465
   * - ``clk`` skew, port skew (ns); clock slew (ps)
     - 0.472, 0.186; 110.2
     - 0.297, 0.157; 135.4
   * - Router violations, wire (um)
     - 0, 4,253,174
     - 0

Power by unit and kind (mW)
---------------------------

.. code-block:: text

   ===============================  ======  =========  ======  ======  ========  =======
   unit                             clock   registers  logic   macros  physical  total
   ===============================  ======  =========  ======  ======  ========  =======
   u_householder_engine             3.442   6.969      5.588   0.000   0.000     15.999
   u_feed_through                   0.345   1.341      5.590   0.000   0.000     7.276
   u_vector_store                   0.383   0.342      0.813   3.243   0.000     4.781
   u_rotation_pipeline              0.409   0.647      1.345   0.000   0.000     2.401
   u_qr_core                        0.605   1.029      0.602   0.000   0.000     2.236
   u_matrix_queue                   0.335   0.286      0.267   0.847   0.000     1.736
   u_cov_receiver                   0.366   1.004      0.043   0.000   0.000     1.412
   u_phase_normalizer               0.340   0.729      0.209   0.000   0.000     1.278
   u_result_sender                  0.145   0.346      0.302   0.000   0.000     0.793
   u_job_sequencer                  0.094   0.421      0.000   0.000   0.000     0.515
   u_eigen_sorter                   0.187   0.234      0.003   0.000   0.000     0.425
   u_rsqrt_unit                     0.082   0.305      0.038   0.000   0.000     0.424
   u_mdl_estimator                  0.055   0.102      0.014   0.000   0.000     0.172
   u_ring_node                      0.027   0.092      0.000   0.000   0.000     0.119
   u_status_sync                    0.013   0.036      0.001   0.000   0.000     0.051
   u_reset                          0.029   0.006      0.000   0.000   0.000     0.035
   u_config_sync                    0.003   0.023      0.000   0.000   0.000     0.026
   u_ring_reset                     0.000   0.002      0.000   0.000   0.000     0.002
   spare cells                      0.000   0.000      0.000   0.000   0.000     0.000
   clock tree (shared)              4.770   0.000      0.000   0.000   0.000     4.770
   physical cells                   0.000   0.000      0.000   0.000   0.000     0.000
   assumed macro power (8 x 10 mW)                             80.000            80.000
   total                            11.630  13.915     14.815  84.091  0.000     124.451
   ===============================  ======  =========  ======  ======  ========  =======

Against power-1, the macros' own power fell from 24.64 mW to 4.09 mW, the
queue's and vector store's registers, clock and logic from 5.11 mW to 2.43
mW, the rotation pipeline from 5.00 mW to 2.40 mW, and the clock network as
a whole from 12.47 mW to 11.63 mW. The Householder engine's clock branches
rose from 2.36 mW to 3.44 mW with the split gates held at ``sdlclkp_4``, and
the shared tree fell from 6.45 mW to 4.77 mW. 63.9% of the standard-cell
power was given its unit by tracing the netlist.

Macro port activity
-------------------

The selects equal release 1.3's (power-1). Each pin now takes an edge in the
selected cycles, one closing edge after each burst and the edges of reset,
so the clock edges are the selected share plus the bursts.

.. code-block:: text

   =======================================  ====  ========  =============  ===========  ================
   macro                                    port  selected  select bursts  clock edges  edges unselected
   =======================================  ====  ========  =============  ===========  ================
   u_matrix_queue.g_bank[0].u_bank.u_macro  0     0.0254    0.0254         0.0513       0.0259
   u_matrix_queue.g_bank[0].u_bank.u_macro  1     0.0381    0.0364         0.0750       0.0369
   u_matrix_queue.g_bank[1].u_bank.u_macro  0     0.0268    0.0268         0.0540       0.0273
   u_matrix_queue.g_bank[1].u_bank.u_macro  1     0.0390    0.0390         0.0786       0.0395
   u_matrix_queue.g_bank[2].u_bank.u_macro  0     0.0272    0.0272         0.0550       0.0277
   u_matrix_queue.g_bank[2].u_bank.u_macro  1     0.0400    0.0400         0.0804       0.0404
   u_matrix_queue.g_bank[3].u_bank.u_macro  0     0.0267    0.0267         0.0538       0.0271
   u_matrix_queue.g_bank[3].u_bank.u_macro  1     0.0388    0.0388         0.0781       0.0393
   u_vector_store.g_bank[0].u_bank.u_macro  0     0.1434    0.0562         0.2000       0.0566
   u_vector_store.g_bank[0].u_bank.u_macro  1     0.1911    0.1110         0.3025       0.1115
   u_vector_store.g_bank[1].u_bank.u_macro  0     0.1497    0.0625         0.2127       0.0630
   u_vector_store.g_bank[1].u_bank.u_macro  1     0.2038    0.1229         0.3272       0.1234
   u_vector_store.g_bank[2].u_bank.u_macro  0     0.1426    0.0554         0.1984       0.0558
   u_vector_store.g_bank[2].u_bank.u_macro  1     0.1895    0.1094         0.2994       0.1099
   u_vector_store.g_bank[3].u_bank.u_macro  0     0.1497    0.0625         0.2127       0.0630
   u_vector_store.g_bank[3].u_bank.u_macro  1     0.2038    0.1237         0.3280       0.1242
   =======================================  ====  ========  =============  ===========  ================
