run,layer,length_m,flow_c_ff_per_um,used_c_ff_per_um,fitted_c_ff_per_um,flow_r_ohm_per_um,fitted_r_ohm_per_um,nets_within_10_pct,paths_within_5_pct
signoff-1,met1,1.114,0.1724,,0.1688,0.8929,1.7662,48.9,100.0
signoff-1,met2,0.698,0.1362,,0.1938,0.8929,3.0350,48.9,100.0
signoff-1,met3,0.902,0.2150,,0.2079,0.1567,0.2379,48.9,100.0
signoff-1,met4,0.463,0.1481,,0.1975,0.1567,0.3195,48.9,100.0
signoff-2,met1,1.025,0.1724,,0.1767,0.8929,1.7354,50.2,100.0
signoff-2,met2,0.646,0.1362,,0.1930,0.8929,3.2839,50.2,100.0
signoff-2,met3,0.993,0.2150,,0.2069,0.1567,0.2208,50.2,100.0
signoff-2,met4,0.568,0.1481,,0.2034,0.1567,0.2974,50.2,100.0
route-2,met1,1.104,0.1724,0.1724,0.1659,0.8929,1.7407,48.5,100.0
route-2,met2,0.636,0.1362,0.1362,0.1501,0.8929,3.0898,48.5,100.0
route-2,met3,0.864,0.2150,0.2150,0.1712,0.1567,0.2434,48.5,100.0
route-2,met4,0.428,0.1481,0.1481,0.1728,0.1567,0.2948,48.5,100.0
route-3,met1,0.997,0.1724,0.1659,0.1676,0.8929,1.7588,60.4,100.0
route-3,met2,0.578,0.1362,0.1501,0.1579,0.8929,3.3815,60.4,100.0
route-3,met3,1.006,0.2150,0.1712,0.1736,0.1567,0.2610,60.4,100.0
route-3,met4,0.486,0.1481,0.1728,0.1763,0.1567,0.2863,60.4,100.0
route-5,met1,0.917,0.1724,0.1659,0.1629,0.8929,1.7763,58.6,100.0
route-5,met2,0.578,0.1362,0.1501,0.1489,0.8929,3.5211,58.6,100.0
route-5,met3,0.952,0.2150,0.1712,0.1840,0.1567,0.2134,58.6,100.0
route-5,met4,0.517,0.1481,0.1728,0.1698,0.1567,0.2633,58.6,100.0
route-6,met1,0.925,0.1724,0.1660,0.1646,0.8929,1.7611,61.0,100.0
route-6,met2,0.570,0.1362,0.1526,0.1600,0.8929,3.4724,61.0,100.0
route-6,met3,0.942,0.2150,0.1802,0.1774,0.1567,0.2342,61.0,100.0
route-6,met4,0.532,0.1481,0.1711,0.1751,0.1567,0.2926,61.0,100.0
route-7,met1,0.915,0.1724,0.1659,0.1558,0.8929,1.7651,58.7,100.0
route-7,met2,0.579,0.1362,0.1501,0.1530,0.8929,3.4967,58.7,100.0
route-7,met3,0.953,0.2150,0.1712,0.1830,0.1567,0.2279,58.7,100.0
route-7,met4,0.520,0.1481,0.1728,0.1693,0.1567,0.2589,58.7,100.0
signoff-6,met1,0.915,0.1724,0.1659,0.1558,0.8929,1.7651,58.7,100.0
signoff-6,met2,0.579,0.1362,0.1501,0.1530,0.8929,3.4967,58.7,100.0
signoff-6,met3,0.953,0.2150,0.1712,0.1830,0.1567,0.2279,58.7,100.0
signoff-6,met4,0.520,0.1481,0.1728,0.1693,0.1567,0.2589,58.7,100.0
signoff-7,met1,0.915,0.1724,0.1659,0.1558,0.8929,1.7651,58.7,100.0
signoff-7,met2,0.579,0.1362,0.1501,0.1530,0.8929,3.4967,58.7,100.0
signoff-7,met3,0.953,0.2150,0.1712,0.1830,0.1567,0.2279,58.7,100.0
signoff-7,met4,0.520,0.1481,0.1728,0.1693,0.1567,0.2589,58.7,100.0
signoff-7-eco,met1,0.917,0.1724,0.1659,0.1562,0.8929,1.7640,57.9,100.0
signoff-7-eco,met2,0.581,0.1362,0.1501,0.1528,0.8929,3.5018,57.9,100.0
signoff-7-eco,met3,0.955,0.2150,0.1712,0.1834,0.1567,0.2258,57.9,100.0
signoff-7-eco,met4,0.522,0.1481,0.1728,0.1694,0.1567,0.2585,57.9,100.0
signoff-8-spares,met1,0.916,0.1724,0.1659,0.1561,0.8929,1.7639,57.8,100.0
signoff-8-spares,met2,0.582,0.1362,0.1501,0.1531,0.8929,3.5020,57.8,100.0
signoff-8-spares,met3,0.956,0.2150,0.1712,0.1836,0.1567,0.2256,57.8,100.0
signoff-8-spares,met4,0.522,0.1481,0.1728,0.1695,0.1567,0.2585,57.8,100.0
signoff-8-eco,met1,0.917,0.1724,0.1659,0.1562,0.8929,1.7640,57.9,100.0
signoff-8-eco,met2,0.581,0.1362,0.1501,0.1528,0.8929,3.5018,57.9,100.0
signoff-8-eco,met3,0.955,0.2150,0.1712,0.1834,0.1567,0.2258,57.9,100.0
signoff-8-eco,met4,0.522,0.1481,0.1728,0.1694,0.1567,0.2585,57.9,100.0
signoff-8,met1,0.915,0.1724,0.1659,0.1558,0.8929,1.7651,58.7,100.0
signoff-8,met2,0.579,0.1362,0.1501,0.1530,0.8929,3.4967,58.7,100.0
signoff-8,met3,0.953,0.2150,0.1712,0.1830,0.1567,0.2279,58.7,100.0
signoff-8,met4,0.520,0.1481,0.1728,0.1693,0.1567,0.2589,58.7,100.0
signoff-9-metal,met1,0.916,0.1724,0.1659,0.1561,0.8929,1.7640,57.8,100.0
signoff-9-metal,met2,0.582,0.1362,0.1501,0.1533,0.8929,3.5012,57.8,100.0
signoff-9-metal,met3,0.956,0.2150,0.1712,0.1836,0.1567,0.2257,57.8,100.0
signoff-9-metal,met4,0.522,0.1481,0.1728,0.1695,0.1567,0.2586,57.8,100.0
compact-try-compact,met1,1.071,0.1724,0.1659,0.1734,0.8929,1.7643,58.1,100.0
compact-try-compact,met2,0.710,0.1362,0.1501,0.1530,0.8929,3.0804,58.1,100.0
compact-try-compact,met3,1.095,0.2150,0.1712,0.1710,0.1567,0.2802,58.1,100.0
compact-try-compact,met4,0.591,0.1481,0.1728,0.1533,0.1567,0.2417,58.1,100.0
signoff-10-compact,met1,1.072,0.1724,0.1659,0.1734,0.8929,1.7641,58.2,100.0
signoff-10-compact,met2,0.710,0.1362,0.1501,0.1528,0.8929,3.0801,58.2,100.0
signoff-10-compact,met3,1.095,0.2150,0.1712,0.1710,0.1567,0.2803,58.2,100.0
signoff-10-compact,met4,0.591,0.1481,0.1728,0.1533,0.1567,0.2418,58.2,100.0
signoff-13-low-power,met1,1.097,0.1724,0.1659,0.1578,0.8929,1.7632,58.4,50.0
signoff-13-low-power,met2,0.706,0.1362,0.1501,0.1512,0.8929,2.9535,58.4,50.0
signoff-13-low-power,met3,0.877,0.2150,0.1712,0.1786,0.1567,0.2384,58.4,50.0
signoff-13-low-power,met4,0.479,0.1481,0.1728,0.1663,0.1567,0.2288,58.4,50.0
rc-3,met1,1.113,0.1724,0.1659,0.1553,0.8929,1.7662,55.0,100.0
rc-3,met2,0.724,0.1362,0.1501,0.1540,0.8929,2.9753,55.0,100.0
rc-3,met3,0.895,0.2150,0.1712,0.1789,0.1567,0.2369,55.0,100.0
rc-3,met4,0.492,0.1481,0.1728,0.1663,0.1567,0.2298,55.0,100.0
signoff-14-fast,met1,1.001,0.1724,0.1659,0.1613,0.8929,1.7546,53.5,100.0
signoff-14-fast,met2,0.656,0.1362,0.1501,0.1565,0.8929,3.0226,53.5,100.0
signoff-14-fast,met3,1.039,0.2150,0.1712,0.1803,0.1567,0.2682,53.5,100.0
signoff-14-fast,met4,0.619,0.1481,0.1728,0.1594,0.1567,0.2674,53.5,100.0
accept-2-fast,met1,0.933,0.1724,0.1659,0.1549,0.8929,1.7719,53.9,100.0
accept-2-fast,met2,0.633,0.1362,0.1501,0.1559,0.8929,3.3480,53.9,100.0
accept-2-fast,met3,1.012,0.2150,0.1712,0.1865,0.1567,0.2142,53.9,100.0
accept-2-fast,met4,0.605,0.1481,0.1728,0.1664,0.1567,0.2613,53.9,100.0
signoff-15-fast,met1,0.933,0.1724,0.1659,0.1549,0.8929,1.7719,53.9,100.0
signoff-15-fast,met2,0.633,0.1362,0.1501,0.1559,0.8929,3.3480,53.9,100.0
signoff-15-fast,met3,1.012,0.2150,0.1712,0.1865,0.1567,0.2142,53.9,100.0
signoff-15-fast,met4,0.605,0.1481,0.1728,0.1664,0.1567,0.2613,53.9,100.0
