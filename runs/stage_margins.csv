run,stage,setup_wns_ns,setup_tns_ns,signoff_wns_ns,signoff_tns_ns,loss_ns
signoff-2,placement,0.693,0.000,0.594,0.000,0.099
signoff-2,clock tree,0.710,0.000,0.594,0.000,0.116
signoff-2,global route,0.378,0.000,0.594,0.000,-0.216
signoff-2,detailed route,0.470,0.000,0.594,0.000,-0.124
signoff-1,placement,0.628,0.000,1.102,0.000,-0.474
signoff-1,clock tree,0.522,0.000,1.102,0.000,-0.580
signoff-1,global route,0.967,0.000,1.102,0.000,-0.135
signoff-1,detailed route,0.990,0.000,1.102,0.000,-0.112
signoff-3,placement,0.746,0.000,0.971,0.000,-0.225
signoff-3,clock tree,0.605,0.000,0.971,0.000,-0.366
signoff-3,global route,0.970,0.000,0.971,0.000,-0.001
signoff-3,detailed route,0.950,0.000,0.971,0.000,-0.021
signoff-4,placement,0.746,0.000,0.971,0.000,-0.225
signoff-4,clock tree,0.605,0.000,0.971,0.000,-0.366
signoff-4,global route,0.970,0.000,0.971,0.000,-0.001
signoff-4,detailed route,0.950,0.000,0.971,0.000,-0.021
signoff-6,placement,0.616,0.000,0.568,0.000,0.048
signoff-6,clock tree,0.626,0.000,0.568,0.000,0.058
signoff-6,global route,0.537,0.000,0.568,0.000,-0.031
signoff-6,detailed route,0.530,0.000,0.568,0.000,-0.038
signoff-7,placement,0.616,0.000,0.568,0.000,0.048
signoff-7,clock tree,0.626,0.000,0.568,0.000,0.058
signoff-7,global route,0.537,0.000,0.568,0.000,-0.031
signoff-7,detailed route,0.530,0.000,0.568,0.000,-0.038
signoff-7-eco,placement,0.616,0.000,0.181,0.000,0.435
signoff-7-eco,clock tree,0.626,0.000,0.181,0.000,0.445
signoff-7-eco,global route,0.537,0.000,0.181,0.000,0.356
signoff-7-eco,detailed route,0.530,0.000,0.181,0.000,0.349
signoff-8,placement,0.616,0.000,0.568,0.000,0.048
signoff-8,clock tree,0.626,0.000,0.568,0.000,0.058
signoff-8,global route,0.537,0.000,0.568,0.000,-0.031
signoff-8,detailed route,0.530,0.000,0.568,0.000,-0.038
signoff-8-eco,placement,0.616,0.000,0.181,0.000,0.435
signoff-8-eco,clock tree,0.626,0.000,0.181,0.000,0.445
signoff-8-eco,global route,0.537,0.000,0.181,0.000,0.356
signoff-8-eco,detailed route,0.530,0.000,0.181,0.000,0.349
signoff-8-spares,placement,0.616,0.000,0.559,0.000,0.057
signoff-8-spares,clock tree,0.626,0.000,0.559,0.000,0.067
signoff-8-spares,global route,0.537,0.000,0.559,0.000,-0.022
signoff-8-spares,detailed route,0.530,0.000,0.559,0.000,-0.029
signoff-9-metal,placement,0.616,0.000,0.559,0.000,0.057
signoff-9-metal,clock tree,0.626,0.000,0.559,0.000,0.067
signoff-9-metal,global route,0.537,0.000,0.559,0.000,-0.022
signoff-9-metal,detailed route,0.530,0.000,0.559,0.000,-0.029
signoff-10-compact,placement,0.602,0.000,0.411,0.000,0.191
signoff-10-compact,clock tree,0.470,0.000,0.411,0.000,0.059
signoff-10-compact,global route,0.288,0.000,0.411,0.000,-0.123
signoff-10-compact,detailed route,0.250,0.000,0.411,0.000,-0.161
signoff-13-low-power,placement,0.538,0.000,0.190,0.000,0.348
signoff-13-low-power,clock tree,0.327,0.000,0.190,0.000,0.137
signoff-13-low-power,global route,0.181,0.000,0.190,0.000,-0.009
signoff-13-low-power,detailed route,0.080,0.000,0.190,0.000,-0.110
signoff-14-fast,placement,0.520,0.000,0.392,0.000,0.128
signoff-14-fast,clock tree,0.617,0.000,0.392,0.000,0.225
signoff-14-fast,global route,0.324,0.000,0.392,0.000,-0.068
signoff-14-fast,detailed route,0.360,0.000,0.392,0.000,-0.032
accept-2,placement,0.480,0.000,0.575,0.000,-0.095
accept-2,clock tree,0.531,0.000,0.575,0.000,-0.044
accept-2,global route,0.369,0.000,0.575,0.000,-0.206
accept-2,detailed route,0.420,0.000,0.575,0.000,-0.155
signoff-15-accept,placement,0.480,0.000,0.575,0.000,-0.095
signoff-15-accept,clock tree,0.531,0.000,0.575,0.000,-0.044
signoff-15-accept,global route,0.369,0.000,0.575,0.000,-0.206
signoff-15-accept,detailed route,0.420,0.000,0.575,0.000,-0.155
