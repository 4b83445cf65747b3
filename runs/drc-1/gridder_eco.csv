draw,seed,windows,new_windows,covered,total,covered_pct,status
build/signoff/top-eco,default,279,279,279,1456,19.2,pass
