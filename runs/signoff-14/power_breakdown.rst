===============================  ======  =========  ======  ======  ========  =======
unit                             clock   registers  logic   macros  physical  total
===============================  ======  =========  ======  ======  ========  =======
u_householder_engine             3.500   8.739      7.861   0.000   0.000     20.100
u_feed_through                   0.221   1.541      7.539   0.000   0.000     9.301
u_vector_store                   0.374   0.435      0.955   4.040   0.000     5.804
u_rotation_pipeline              0.378   0.808      2.471   0.000   0.000     3.657
u_qr_core                        0.540   1.287      0.938   0.000   0.000     2.765
u_matrix_queue                   0.422   0.376      0.350   1.050   0.000     2.197
u_phase_normalizer               0.310   0.920      0.318   0.000   0.000     1.548
u_cov_receiver                   0.244   1.255      0.043   0.000   0.000     1.542
u_result_sender                  0.167   0.433      0.542   0.000   0.000     1.141
u_job_sequencer                  0.003   0.526      0.000   0.000   0.000     0.529
u_rsqrt_unit                     0.045   0.383      0.054   0.000   0.000     0.482
u_eigen_sorter                   0.044   0.293      0.003   0.000   0.000     0.339
u_mdl_estimator                  0.059   0.128      0.019   0.000   0.000     0.207
u_ring_node                      0.027   0.092      0.000   0.000   0.000     0.119
u_status_sync                    0.009   0.040      0.001   0.000   0.000     0.050
u_config_sync                    0.003   0.027      0.000   0.000   0.000     0.031
u_reset                          0.000   0.008      0.000   0.000   0.000     0.008
u_householder_engine_reset       0.000   0.004      0.000   0.000   0.000     0.004
u_cov_receiver_reset             0.000   0.004      0.000   0.000   0.000     0.004
u_status_sync_reset              0.000   0.004      0.000   0.000   0.000     0.004
u_eigen_sorter_reset             0.000   0.004      0.000   0.000   0.000     0.004
u_result_sender_reset            0.000   0.004      0.000   0.000   0.000     0.004
u_vector_store_reset             0.000   0.004      0.000   0.000   0.000     0.004
u_job_sequencer_reset            0.000   0.004      0.000   0.000   0.000     0.004
u_rsqrt_unit_reset               0.000   0.004      0.000   0.000   0.000     0.004
u_qr_core_reset                  0.000   0.004      0.000   0.000   0.000     0.004
u_config_sync_reset              0.000   0.004      0.000   0.000   0.000     0.004
u_rotation_pipeline_reset        0.000   0.004      0.000   0.000   0.000     0.004
u_matrix_queue_reset             0.000   0.004      0.000   0.000   0.000     0.004
u_phase_normalizer_reset         0.000   0.004      0.000   0.000   0.000     0.004
u_mdl_estimator_reset            0.000   0.004      0.000   0.000   0.000     0.004
u_ring_reset                     0.000   0.002      0.000   0.000   0.000     0.002
spare cells                      0.000   0.000      0.000   0.000   0.000     0.000
clock tree (shared)              7.185   0.000      0.000   0.000   0.000     7.185
physical cells                   0.000   0.000      0.000   0.000   0.000     0.000
assumed macro power (8 x 10 mW)                             80.000            80.000
total                            13.529  17.349     21.095  85.089  0.000     137.062
===============================  ======  =========  ======  ======  ========  =======
