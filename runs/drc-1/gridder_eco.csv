draw,seed,windows,new_windows,covered,total,covered_pct,status
build/drc/gridder_eco-seed1,1,276,276,276,1456,19.0,pass
build/drc/gridder_eco-seed2,2,279,110,386,1456,26.5,pass
build/drc/gridder_eco-seed3,3,279,78,464,1456,31.9,pass
build/drc/gridder_eco-seed4,4,285,70,534,1456,36.7,pass
build/drc/gridder_eco-seed5,5,282,49,583,1456,40.0,pass
build/signoff/top-eco,default,279,42,625,1456,42.9,pass
