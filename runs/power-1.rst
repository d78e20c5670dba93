power-1: release 1.3's power by unit and kind
=============================================

This run summed the power of release 1.3's layout by unit and by kind, to
decide where release 3.0 recovers logic power. The layout is the build of
release 1.3 in ``build/metal``, whose final DEF and GDS equal
``releases/1.3.sha256``. Sign-off's power check ran alone on it (``signoff
run signoff/evd-metal.toml --only power`` at commit be138b8, 4 cores), which
simulates the workload on the final netlist, extracts the layout at
tt_025C_1v80 and writes each instance's power. It gave 150.21 mW, as in
signoff-9. ``make low-power-power POWER_RUN=... POWER_RTL=build/metal/src/rtl``
summed the table with ``flow/power_breakdown.py``, whose kind totals equal the
report's clock, sequential, combinational and macro figures and ``power_mw``
to 0.0001 mW.

Power by unit and kind (mW)
---------------------------

The clock kind holds the clock-tree buffers and the clock gates; a tree cell
counts in a unit when all its sinks lie in it, else in the shared row. Logic
cells with generated names are given the unit that their fanout reaches
(59.7% of the standard-cell power was placed that way). The macros' column
holds their typical view's own power; sign-off's assumed 10 mW a macro is a
row of its own.

.. code-block:: text

   ===============================  ======  =========  ======  =======  ========  =======
   unit                             clock   registers  logic   macros   physical  total
   ===============================  ======  =========  ======  =======  ========  =======
   u_vector_store                   0.535   1.212      1.127   12.328   0.000     15.201
   u_householder_engine             2.362   6.970      5.363   0.000    0.000     14.695
   u_matrix_queue                   0.622   1.268      0.344   12.314   0.000     14.548
   u_feed_through                   0.212   1.313      5.581   0.000    0.000     7.106
   u_rotation_pipeline              0.674   2.997      1.329   0.000    0.000     5.000
   u_qr_core                        0.438   1.027      0.611   0.000    0.000     2.077
   u_cov_receiver                   0.340   1.004      0.030   0.000    0.000     1.375
   u_phase_normalizer               0.233   0.734      0.209   0.000    0.000     1.176
   u_result_sender                  0.133   0.346      0.340   0.000    0.000     0.819
   u_job_sequencer                  0.090   0.421      0.000   0.000    0.000     0.511
   u_rsqrt_unit                     0.051   0.306      0.046   0.000    0.000     0.403
   u_eigen_sorter                   0.146   0.234      0.004   0.000    0.000     0.384
   u_mdl_estimator                  0.037   0.103      0.015   0.000    0.000     0.156
   u_ring_node                      0.062   0.092      0.000   0.000    0.000     0.154
   u_status_sync                    0.031   0.036      0.002   0.000    0.000     0.069
   u_config_sync                    0.017   0.023      0.000   0.000    0.000     0.040
   u_reset                          0.017   0.006      0.000   0.000    0.000     0.023
   u_ring_reset                     0.014   0.002      0.000   0.000    0.000     0.016
   spare cells                      0.000   0.000      0.000   0.000    0.000     0.000
   clock tree (shared)              6.454   0.000      0.000   0.000    0.000     6.454
   physical cells                   0.000   0.000      0.000   0.000    0.000     0.000
   assumed macro power (8 x 10 mW)                             80.000             80.000
   total                            12.469  18.095     15.002  104.642  0.000     150.208
   ===============================  ======  =========  ======  =======  ========  =======

Findings
--------

* The macros' own 24.64 mW is clock-pin energy: the view charges every edge
  of ``clk0`` and ``clk1``, whatever ``csb`` holds, and every pin gets every
  edge. The ports are selected in 2.5% to 4.0% of the cycles on the queue and
  14% to 20% on the vector store (table below).
* Registers take 18.10 mW: the Householder engine 6.97 mW, the rotation
  pipeline 3.00 mW, the queue and vector store 2.48 mW and the feed-through
  1.31 mW. The queue's and vector store's are mostly the banks' address,
  write-data and read-data registers, 84 a bank, which are clocked in every
  cycle although the macro reads them only in a selected one.
* The rotation pipeline's delay line, products and write request, 735 of its
  registers, are clocked in every cycle, between chases too.
* The shared clock tree takes 6.45 mW and the Householder engine's own
  branches 2.36 mW.
* The feed-through's logic, 5.58 mW, is the repeaters and wires of the 3 mm
  bus at the workload's data rate; its largest cells are ``clkbuf_16``
  repeaters of about 0.02 mW each.

Release 3.0 therefore gates the memory clocks, the banks' address and data
registers and the rotation pipeline (specification, Implementation, Release
3.0). The feed-through and the Householder engine's datapath were left as
they are.

Macro port activity
-------------------

Share of ``clk`` cycles with the port selected, selected bursts per cycle,
and clock edges reaching the pin per cycle, from the activity of the same
run. Port 0 writes, port 1 reads.

.. code-block:: text

   =======================================  ====  ========  =============  ===========  ================
   macro                                    port  selected  select bursts  clock edges  edges unselected
   =======================================  ====  ========  =============  ===========  ================
   u_matrix_queue.g_bank[0].u_bank.u_macro  0     0.0254    0.0254         1.0000       0.9746
   u_matrix_queue.g_bank[0].u_bank.u_macro  1     0.0381    0.0364         1.0000       0.9619
   u_matrix_queue.g_bank[1].u_bank.u_macro  0     0.0268    0.0268         1.0000       0.9732
   u_matrix_queue.g_bank[1].u_bank.u_macro  1     0.0390    0.0390         1.0000       0.9610
   u_matrix_queue.g_bank[2].u_bank.u_macro  0     0.0272    0.0272         1.0000       0.9728
   u_matrix_queue.g_bank[2].u_bank.u_macro  1     0.0400    0.0400         1.0000       0.9600
   u_matrix_queue.g_bank[3].u_bank.u_macro  0     0.0267    0.0267         1.0000       0.9733
   u_matrix_queue.g_bank[3].u_bank.u_macro  1     0.0388    0.0388         1.0000       0.9612
   u_vector_store.g_bank[0].u_bank.u_macro  0     0.1434    0.0562         1.0000       0.8566
   u_vector_store.g_bank[0].u_bank.u_macro  1     0.1911    0.1110         1.0000       0.8089
   u_vector_store.g_bank[1].u_bank.u_macro  0     0.1497    0.0625         1.0000       0.8503
   u_vector_store.g_bank[1].u_bank.u_macro  1     0.2038    0.1229         1.0000       0.7962
   u_vector_store.g_bank[2].u_bank.u_macro  0     0.1426    0.0554         1.0000       0.8574
   u_vector_store.g_bank[2].u_bank.u_macro  1     0.1895    0.1094         1.0000       0.8105
   u_vector_store.g_bank[3].u_bank.u_macro  0     0.1497    0.0625         1.0000       0.8503
   u_vector_store.g_bank[3].u_bank.u_macro  1     0.2038    0.1237         1.0000       0.7962
   =======================================  ====  ========  =============  ===========  ================
