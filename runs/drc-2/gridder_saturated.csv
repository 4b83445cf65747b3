draw,seed,windows,new_windows,covered,total,covered_pct,status
build/drc/gridder_saturated-seed1,1,277,277,277,1456,19.0,pass
build/signoff/saturated,default,281,105,382,1456,26.2,pass
