draw,seed,windows,new_windows,covered,total,covered_pct,status
build/drc/gridder_tile_eco-seed1,1,36,36,36,72,50.0,pass
build/drc/gridder_tile_eco-seed2,2,36,17,53,72,73.6,pass
build/drc/gridder_tile_eco-seed3,3,36,9,62,72,86.1,pass
build/drc/gridder_tile_eco-seed4,4,36,2,64,72,88.9,pass
build/drc/gridder_tile_eco-seed5,5,36,1,65,72,90.3,pass
build/drc/gridder_tile_eco-seed6,6,36,2,67,72,93.1,pass
build/drc/gridder_tile_eco-seed7,7,36,1,68,72,94.4,pass
build/drc/gridder_tile_eco-seed8,8,36,0,68,72,94.4,pass
build/drc/gridder_tile_eco-seed9,9,36,1,69,72,95.8,pass
build/drc/gridder_tile_eco-seed10,10,36,0,69,72,95.8,pass
build/drc/gridder_tile_eco-seed11,11,36,2,71,72,98.6,pass
build/drc/gridder_tile_eco-seed12,12,36,0,71,72,98.6,pass
build/drc/gridder_tile_eco-seed13,13,36,0,71,72,98.6,pass
build/signoff/tile-eco,default,36,1,72,72,100.0,pass
