draw,seed,windows,new_windows,covered,total,covered_pct,status
build/drc/gridder_eco-seed1,1,276,276,276,1456,19.0,pass
build/drc/gridder_eco-seed2,2,279,108,384,1456,26.4,pass
build/drc/gridder_eco-seed3,3,279,77,461,1456,31.7,pass
/work/clone-13/build/signoff/top-eco,default,279,60,521,1456,35.8,pass
