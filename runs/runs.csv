run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
place-1,707b982,place,0.494,0.000,0.136,1.152 (placer estimate),n/a,982306,102161
