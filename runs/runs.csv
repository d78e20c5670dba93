run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
place-1,707b982,place,0.494,0.000,0.136,1.152 (placer estimate),n/a,982306,102161
place-2,a161a12,place,0.628,0.000,0.143,n/a,n/a,870374,82261
cts-1,a161a12,cts,0.471,0.000,0.048,n/a,n/a,888984,n/a
route-1,c973908,route,0.967 (global route),0.000,0.101,"577 tracks on 538 edges over the adjusted capacity, none short",0,895861,82343
signoff-1,c973908,signoff,1.102,0.000,0.088,"577 tracks on 538 edges over the adjusted capacity, none short",0,895861,82343
signoff-2,d23bf99,signoff (timing checks),0.594,0.000,0.088,"1062 tracks on 971 edges over the adjusted capacity, none short",0 (router),853614,77059
route-2,69f7bd2 (RTL),route,0.740 (global route),0.000,0.108,"445 tracks on 430 edges over the adjusted capacity, none short",0,n/a,n/a
route-3,e5ef19c,route,0.950 (detailed route),0.000,0.100,"631 tracks on 561 edges over the adjusted capacity, none short",0,794590,75968
signoff-3,e5ef19c,signoff,0.971,0.000,0.101,"631 tracks on 561 edges over the adjusted capacity, none short",0,794590,75968
signoff-4,edf65a1 (layout of e5ef19c),signoff,0.971,0.000,0.101,"631 tracks on 561 edges over the adjusted capacity, none short",0,794590,75968
route-4,bf41d82 (RTL 915df17),route,0.937 (global route),0.000,0.101,"515 tracks on 482 edges over the adjusted capacity, none short",0,n/a,76833
place-3,bf41d82 with GPL_TIMING_DRIVEN = 0,route,0.659 (global route),0.000,0.053,"618 tracks on 573 edges over the adjusted capacity, none short",0,n/a,73652
eco-1,bf41d82 (layout of route-4),eco,1.048 (ECO extraction),0.000,0.098,n/a,0,n/a,n/a
views-1,bf41d82 (layout of route-4),views,n/a,n/a,n/a,n/a,n/a,n/a,n/a
cts-2,bf41d82 with clkbuf_4 and up,signoff (clocks and slack),1.039,0.000,0.070,n/a,0 (router),n/a,75763
route-5,715aa4a,route,0.845 (signoff-5),0.000,0.105,"745 tracks on 687 edges over the adjusted capacity, none short",0,791499,73507
rc-1,layouts rc-base and rc-1 of RTL 915df17,rc correlation,0.865 (global route of rc-1),0.000,0.096,"374 tracks on 363 edges over the adjusted capacity, none short",0,n/a,n/a
route-6,cb3a48e with the share-fitted values,route,0.412 (ECO extraction),0.000,0.109,"464 tracks on 451 edges over the adjusted capacity, none short",0,n/a,n/a
signoff-5,715aa4a (layout of route-5),signoff (FAIL: structure),0.845,0.000,0.105,"745 tracks on 687 edges over the adjusted capacity, none short",0,791499,73507
route-7,a1ab4bc (layout of the release commit eb18d58),route,0.568 (signoff-6),0.000,0.099,"630 tracks on 594 edges over the adjusted capacity, none short",0,787655,72183
signoff-6,eb18d58 (clean make signoff),signoff,0.568,0.000,0.099,"630 tracks on 594 edges over the adjusted capacity, none short",0,787655,72183
release-1,eb18d58 (clean clone, after signoff-6),signoff --release,0.568,0.000,0.099,"630 tracks on 594 edges over the adjusted capacity, none short",0,787655,72183
eco-2,295b2a7 (functional ECO on route-7),eco,0.181 (ECO stage),0.000,0.099,"none run, the patch reroutes 1,350 nets on route-7's guides",0,790817,72480
signoff-7,889d3d8 (clean make signoff of release 1.1),signoff (both configurations),0.181,0.000,0.097,"630 tracks on 594 edges over the adjusted capacity in route-7, none short",0,790817,72480
release-2,889d3d8 (clean clone, after signoff-7),signoff --release (evd-eco),0.181,0.000,0.097,"630 tracks on 594 edges over the adjusted capacity in route-7, none short",0,790817,72480
spares-1,c942e61 (release 1.2 on release 1.1's routed database),spares,0.557 (ECO stage),0.000,0.099,"none run, the steps reroute 1,106 nets on route-7's guides",0,800520,73378
signoff-8,1f08c07 (clean make signoff of releases 1.0 to 1.2),signoff (three configurations),0.559,0.000,0.097,"630 tracks on 594 edges over the adjusted capacity in route-7, none short",0,800520,73378
metal-1,98f8280 (release 1.3 on release 1.2's routed database),metal,0.557 (ECO stage),0.000,0.099,"none run, the change reroutes 114 nets on met1 to met4",0,800520,73378
signoff-9,04ef9fd (clean make signoff: four layouts built, releases 1.0 to 1.2 checked against their digests, release 1.3 signed off),signoff (evd-metal),0.559,0.000,0.098,"630 tracks on 594 edges over the adjusted capacity in route-7, none short",0,800520,73378
compact-1,5970b08 (trial of the compact outline at placement density 0.60; run from the working tree before the commit),route,0.019 (global route),0.000,0.077,"16,382 tracks on 11,615 edges over the adjusted capacity, none short",not run,n/a,n/a
compact-2,5970b08 (placement density 0.50; also 0.45 and 0.55 with padding),route,0.288 (global route),0.000,0.098,"7,985 tracks on 6,014 edges over the adjusted capacity, 126 short",0 (probe),n/a,n/a
compact-3,5970b08 (channels kept out of placement),route,0.415 (global route),0.000,0.092,"14,351 tracks on 9,473 edges over the adjusted capacity, 57 short",not run,n/a,n/a
compact-4,5970b08 (band held to 40% of cells; density 0.50),cts,0.446 (clock tree),0.000,0.051,"37,728 tracks on 17,939 edges, 4,297 short; global route stopped",not run,n/a,n/a
compact-5,5970b08 (unit regions by the data flow),cts,0.369 (clock tree),0.000,0.064,"136,950 tracks on 61,959 edges, 26,408 short; global route stopped",not run,n/a,n/a
compact-6,3bc7043 (release 2.0's layout: density 0.50, sized for setup margin; first layout at a82eae9),signoff (evd-compact),0.411 (first layout 0.317),0.000,0.056,"7,985 tracks on 6,014 edges over the adjusted capacity, 126 short",0,824299,79224
signoff-10,c28ce47 (clean make signoff: five layouts built, releases 1.0 to 1.3 checked against their digests, release 2.0 signed off),signoff (evd-compact),0.411,0.000,0.056,"7,985 tracks on 6,014 edges over the adjusted capacity in compact-6, 126 short",0,824299,79224
power-1,be138b8 (release 1.3's layout; sign-off's power check alone),signoff power (evd-metal),n/a,n/a,n/a,n/a,n/a,n/a,n/a
power-2,e74aa50 (release 3.0's layout 9 of low-power-1; power clocks slack electrical routing antenna),signoff partial (evd-low-power),0.418,0.000,0.090,not recorded,0,n/a,n/a
low-power-1,a43289a to f169478 (release 3.0's layouts 1 to 11 and 31 clock-tree trials),cts to signoff partial,0.190 (layout 11),0.000,0.062,"1,676 tracks on 1,441 edges over the adjusted capacity (layout 11)",0,n/a,n/a
rc-3,d7113c8 (release 3.0's layout of record rebuilt; estimate on the final netlist routed again),rc correlation,n/a,n/a,n/a,"1,700 tracks (the copy's global route)",n/a,n/a,n/a
fast-1,a662b99 (release 3.0's RTL at 10 ns on release 1.0's floorplan; trial folder),place to grt,0.463 (placement); 0.231 (global route),0.000,0.152 (placement),n/a,n/a,n/a,n/a
fast-2,80691e3 to f9fac13 (release 4.0's layouts 1 and A to C),place to route,0.392 (layout C at sign-off),0.000,0.070,"1,580 tracks (layout C)",0,n/a,n/a
clocks-3,d7113c8 (release 3.0's layout of record rebuilt; sign-off's clocks check alone),signoff partial (evd-low-power),n/a,n/a,n/a,n/a,n/a,n/a,n/a
signoff-14,c9e4a97 (release 4.0; clean make signoff),signoff (evd-fast),0.392,0.000,0.070,"1,580 tracks",0,n/a,65258
accept-1,59b334b (release 4.1's patch; layout with release 4.0's settings),route,0.575 (routed; sizing step changed nothing),0.000,0.054,"953 tracks",0,886050,92896
accept-2,39cb94b (release 4.1 in the project folder; views not yet committed),signoff (evd-accept),0.575,0.000,0.054,"953 tracks",0,886050,65835
signoff-15,b8aa688 (release 4.1; clean make signoff),signoff (evd-accept),0.575,0.000,0.054,"953 tracks",0,886050,65835
