===============================  ======  =========  ======  ======  ========  =======
unit                             clock   registers  logic   macros  physical  total
===============================  ======  =========  ======  ======  ========  =======
u_householder_engine             3.077   8.822      7.924   0.000   0.000     19.823
u_feed_through                   0.220   1.510      7.507   0.000   0.000     9.237
u_vector_store                   0.389   0.439      0.938   4.040   0.000     5.806
u_rotation_pipeline              0.339   0.812      2.334   0.000   0.000     3.485
u_qr_core                        0.551   1.277      0.879   0.000   0.000     2.706
u_matrix_queue                   0.305   0.377      0.333   1.050   0.000     2.065
u_cov_receiver                   0.288   1.261      0.044   0.000   0.000     1.593
u_phase_normalizer               0.233   0.918      0.302   0.000   0.000     1.453
u_result_sender                  0.073   0.433      0.549   0.000   0.000     1.055
u_job_sequencer                  0.049   0.527      0.000   0.000   0.000     0.576
u_rsqrt_unit                     0.119   0.384      0.053   0.000   0.000     0.556
u_eigen_sorter                   0.067   0.293      0.002   0.000   0.000     0.362
u_mdl_estimator                  0.078   0.129      0.018   0.000   0.000     0.226
u_ring_node                      0.041   0.092      0.000   0.000   0.000     0.133
u_status_sync                    0.009   0.040      0.001   0.000   0.000     0.050
u_config_sync                    0.006   0.028      0.000   0.000   0.000     0.034
u_reset                          0.000   0.008      0.000   0.000   0.000     0.008
u_phase_normalizer_reset         0.000   0.004      0.000   0.000   0.000     0.004
u_vector_store_reset             0.000   0.004      0.000   0.000   0.000     0.004
u_result_sender_reset            0.000   0.004      0.000   0.000   0.000     0.004
u_rotation_pipeline_reset        0.000   0.004      0.000   0.000   0.000     0.004
u_cov_receiver_reset             0.000   0.004      0.000   0.000   0.000     0.004
u_rsqrt_unit_reset               0.000   0.004      0.000   0.000   0.000     0.004
u_matrix_queue_reset             0.000   0.004      0.000   0.000   0.000     0.004
u_config_sync_reset              0.000   0.004      0.000   0.000   0.000     0.004
u_status_sync_reset              0.000   0.004      0.000   0.000   0.000     0.004
u_job_sequencer_reset            0.000   0.004      0.000   0.000   0.000     0.004
u_householder_engine_reset       0.000   0.004      0.000   0.000   0.000     0.004
u_qr_core_reset                  0.000   0.004      0.000   0.000   0.000     0.004
u_eigen_sorter_reset             0.000   0.004      0.000   0.000   0.000     0.004
u_mdl_estimator_reset            0.000   0.004      0.000   0.000   0.000     0.004
u_ring_reset                     0.000   0.002      0.000   0.000   0.000     0.002
spare cells                      0.000   0.000      0.000   0.000   0.000     0.000
clock tree (shared)              6.816   0.000      0.000   0.000   0.000     6.816
physical cells                   0.000   0.000      0.000   0.000   0.000     0.000
assumed macro power (8 x 10 mW)                             80.000            80.000
total                            12.660  17.405     20.886  85.090  0.000     136.042
===============================  ======  =========  ======  ======  ========  =======
