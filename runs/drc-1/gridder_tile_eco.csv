draw,seed,windows,new_windows,covered,total,covered_pct,status
build/drc/gridder_tile_eco-seed1,1,36,36,36,72,50.0,pass
build/drc/gridder_tile_eco-seed2,2,36,15,51,72,70.8,pass
build/signoff/tile-eco,default,36,8,59,72,81.9,pass
build/signoff/release-tile-eco,default,36,0,59,72,81.9,pass
