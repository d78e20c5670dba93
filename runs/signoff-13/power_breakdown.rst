===============================  ======  =========  ======  ======  ========  =======
unit                             clock   registers  logic   macros  physical  total
===============================  ======  =========  ======  ======  ========  =======
u_householder_engine             2.796   6.973      5.907   0.000   0.000     15.675
u_feed_through                   0.113   1.379      5.997   0.000   0.000     7.490
u_vector_store                   0.325   0.356      0.782   3.243   0.000     4.707
u_rotation_pipeline              0.296   0.645      1.387   0.000   0.000     2.329
u_qr_core                        0.525   1.022      0.585   0.000   0.000     2.132
u_matrix_queue                   0.162   0.301      0.268   0.847   0.000     1.578
u_phase_normalizer               0.312   0.736      0.207   0.000   0.000     1.254
u_cov_receiver                   0.207   1.005      0.032   0.000   0.000     1.243
u_result_sender                  0.124   0.346      0.374   0.000   0.000     0.844
u_job_sequencer                  0.105   0.421      0.001   0.000   0.000     0.527
u_rsqrt_unit                     0.023   0.305      0.037   0.000   0.000     0.365
u_eigen_sorter                   0.082   0.234      0.003   0.000   0.000     0.320
u_mdl_estimator                  0.057   0.103      0.014   0.000   0.000     0.174
u_ring_node                      0.030   0.092      0.000   0.000   0.000     0.122
u_status_sync                    0.013   0.036      0.001   0.000   0.000     0.051
u_config_sync                    0.005   0.023      0.000   0.000   0.000     0.028
u_reset                          0.005   0.006      0.000   0.000   0.000     0.012
u_ring_reset                     0.000   0.002      0.000   0.000   0.000     0.002
spare cells                      0.000   0.000      0.000   0.000   0.000     0.000
clock tree (shared)              5.070   0.000      0.000   0.000   0.000     5.070
physical cells                   0.000   0.000      0.000   0.000   0.000     0.000
assumed macro power (8 x 10 mW)                             80.000            80.000
total                            10.249  13.987     15.595  84.091  0.000     123.922
===============================  ======  =========  ======  ======  ========  =======
