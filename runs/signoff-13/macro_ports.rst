=======================================  ====  ========  =============  ===========  ================
macro                                    port  selected  select bursts  clock edges  edges unselected
=======================================  ====  ========  =============  ===========  ================
u_matrix_queue.g_bank[0].u_bank.u_macro  0     0.0254    0.0254         0.0513       0.0259
u_matrix_queue.g_bank[0].u_bank.u_macro  1     0.0381    0.0364         0.0751       0.0369
u_matrix_queue.g_bank[1].u_bank.u_macro  0     0.0268    0.0268         0.0541       0.0273
u_matrix_queue.g_bank[1].u_bank.u_macro  1     0.0390    0.0390         0.0786       0.0395
u_matrix_queue.g_bank[2].u_bank.u_macro  0     0.0272    0.0272         0.0550       0.0277
u_matrix_queue.g_bank[2].u_bank.u_macro  1     0.0400    0.0400         0.0804       0.0404
u_matrix_queue.g_bank[3].u_bank.u_macro  0     0.0267    0.0267         0.0538       0.0272
u_matrix_queue.g_bank[3].u_bank.u_macro  1     0.0388    0.0388         0.0781       0.0393
u_vector_store.g_bank[0].u_bank.u_macro  0     0.1434    0.0562         0.2000       0.0567
u_vector_store.g_bank[0].u_bank.u_macro  1     0.1911    0.1110         0.3025       0.1115
u_vector_store.g_bank[1].u_bank.u_macro  0     0.1497    0.0625         0.2128       0.0630
u_vector_store.g_bank[1].u_bank.u_macro  1     0.2038    0.1229         0.3272       0.1234
u_vector_store.g_bank[2].u_bank.u_macro  0     0.1426    0.0554         0.1985       0.0559
u_vector_store.g_bank[2].u_bank.u_macro  1     0.1895    0.1094         0.2994       0.1099
u_vector_store.g_bank[3].u_bank.u_macro  0     0.1497    0.0625         0.2128       0.0630
u_vector_store.g_bank[3].u_bank.u_macro  1     0.2038    0.1237         0.3280       0.1242
=======================================  ====  ========  =============  ===========  ================
