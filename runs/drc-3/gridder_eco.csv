draw,seed,windows,new_windows,covered,total,covered_pct,status
build/drc/gridder_eco-seed1,1,276,276,276,1456,19.0,pass
build/drc/gridder_eco-seed2,2,279,108,384,1456,26.4,pass
build/drc/gridder_eco-seed3,3,279,77,461,1456,31.7,pass
build/drc/gridder_eco-seed4,4,285,73,534,1456,36.7,pass
build/drc/gridder_eco-seed5,5,282,49,583,1456,40.0,pass
build/drc/gridder_eco-seed6,6,279,44,627,1456,43.1,pass
build/drc-b/gridder_eco-seed41,41,280,42,669,1456,45.9,pass
build/drc-b/gridder_eco-seed42,42,274,35,704,1456,48.4,pass
build/drc-b/gridder_eco-seed43,43,284,30,734,1456,50.4,pass
build/drc-c/gridder_eco-seed61,61,279,30,764,1456,52.5,pass
build/drc-c/gridder_eco-seed62,62,284,27,791,1456,54.3,pass
build/drc-c/gridder_eco-seed63,63,275,22,813,1456,55.8,pass
/work/clone-13/build/signoff/top-eco,default,279,22,835,1456,57.3,pass
