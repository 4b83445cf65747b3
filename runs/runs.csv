run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile-2,tile,eec5ee0-dirty,6_detail,0.0,0.0,-9.9,0.098,,2546.2,15438,LANES=2; setup slack +39.6 ps func at SS; ideal clocks; not routed
tile-3,tile,eec5ee0-dirty,5_global,,,,,,,,failed: 5852 supply pins of the swapped flops off VDD and VSS; global_connect after the swap
tile-4,tile,eec5ee0-dirty,6_detail,0.0,0.0,-9.9,0.098,,2546.2,15438,floorplan check failed on chains behind repair buffers; walk passes repeaters; shown failing on 4_scan and bad settings
tile-5,tile,eec5ee0-dirty,5_global,,,,,,,,four planted faults each stop the flow through global placement
tile-6,tile,eec5ee0-dirty,5_global,0.0,0.0,-9.8,0.098,,2543.9,15420,signoff --early PARTIAL after the tile's port entries
tile-7,tile,eec5ee0-dirty,6_detail,0.0,0.0,-9.7,0.099,,4066.6,25764,LANES=4 (RTL default); setup slack +20.3 ps func at SS; ideal clocks; equivalent; early PARTIAL
top-4,top,eec5ee0-dirty,synth,,,,,,,,top constraints: reset input delays added; scan_out exception replaced by a 0 ps budget
top-1-floorplan,top,eec5ee0-dirty,5_global,0.0,0.0,-17.7,,,3526.1,23610,"LANES = 2; slack +56.0 ps func; ideal clocks; stand-in tile timing view"
top-1-floorplan,top,eec5ee0-dirty,6_detail,0.0,0.0,-18.0,0,,3529.4,23559,"LANES = 2; slack +130.4 ps func; floorplan check pass; die 375.5 x 293.0 um"
top-2-row-gap,top,eec5ee0-dirty,6_detail,0.0,0.0,-18.1,1296,,3514.2,23459,"rows 8 um apart: 959 congested gcells in the channel between the rows; 10 um routed clean"
top-3-power-grid,top,eec5ee0-dirty,6_detail,,,,,,,,"LANES = 2; static drop VDD 0.55% VSS 0.78% at 261 mW estimated; first grid 2.17% and 3.15%"
top-5-lanes,top,eec5ee0-dirty,5_global,0.0,0.0,-10.2,,,4069.9,27996,"LANES = 4: 64 banks in two columns a slot; slack +43.6 ps func; stand-in four-lane tile"
top-5-lanes,top,eec5ee0-dirty,6_detail,0.0,0.0,-10.1,0,,4307.1,33118,"slack +122.0 ps func; 4098 tie-high cells on the write masks; drop VDD 0.91% VSS 0.85% at 396 mW estimated; die 501.0 x 246.2 um"
top-5-lanes,top,eec5ee0-dirty,6_detail,0.0,0.0,-18.6,114,,5270.0,42974,"placed four-lane tile and its slow view: slack +44.7 ps func (5_global -36.3 ps); 11497 buffers on tile outputs; drop VDD 0.93% VSS 0.97%"
