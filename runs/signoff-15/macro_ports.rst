=======================================  ====  ========  =============  ===========  ================
macro                                    port  selected  select bursts  clock edges  edges unselected
=======================================  ====  ========  =============  ===========  ================
u_matrix_queue.g_bank[0].u_bank.u_macro  0     0.0254    0.0254         0.0514       0.0260
u_matrix_queue.g_bank[0].u_bank.u_macro  1     0.0381    0.0364         0.0751       0.0370
u_matrix_queue.g_bank[1].u_bank.u_macro  0     0.0268    0.0267         0.0541       0.0274
u_matrix_queue.g_bank[1].u_bank.u_macro  1     0.0390    0.0390         0.0786       0.0396
u_matrix_queue.g_bank[2].u_bank.u_macro  0     0.0272    0.0272         0.0550       0.0278
u_matrix_queue.g_bank[2].u_bank.u_macro  1     0.0399    0.0399         0.0804       0.0405
u_matrix_queue.g_bank[3].u_bank.u_macro  0     0.0266    0.0266         0.0539       0.0272
u_matrix_queue.g_bank[3].u_bank.u_macro  1     0.0388    0.0388         0.0781       0.0394
u_vector_store.g_bank[0].u_bank.u_macro  0     0.1432    0.0561         0.1999       0.0567
u_vector_store.g_bank[0].u_bank.u_macro  1     0.1908    0.1108         0.3022       0.1114
u_vector_store.g_bank[1].u_bank.u_macro  0     0.1495    0.0624         0.2126       0.0630
u_vector_store.g_bank[1].u_bank.u_macro  1     0.2035    0.1227         0.3268       0.1233
u_vector_store.g_bank[2].u_bank.u_macro  0     0.1424    0.0553         0.1983       0.0559
u_vector_store.g_bank[2].u_bank.u_macro  1     0.1892    0.1093         0.2991       0.1099
u_vector_store.g_bank[3].u_bank.u_macro  0     0.1495    0.0624         0.2126       0.0630
u_vector_store.g_bank[3].u_bank.u_macro  1     0.2035    0.1235         0.3276       0.1241
=======================================  ====  ========  =============  ===========  ================
