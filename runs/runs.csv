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
