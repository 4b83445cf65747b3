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
tile-8,tile,0b5ba93-dirty,9_route,0.0,0.0,2.3,0,0,4240.4,27605,"clock tree, global and detailed route, fill, GDS and views; hold margin 10 ps; sign-off timing PASS: setup +30.6 ps SS, hold +2.3 ps FF"
tile-9,tile,0b5ba93-dirty,9_route,0.0,0.0,11.8,0,0,4260.8,27998,"hold margin 15 ps after the tree and at global route: routed FF hold +2.4 -> +11.8 ps (flow's extraction)"
tile-10,tile,4cfb86b-dirty,10_finish,0.0,0.0,13.1,0,0,4260.6,27863,"VDD strap at the east edge: drop VDD 0.528% -> 0.279%, VSS 0.322% at 9.91 mW; sign-off setup +30.2 ps SS, hold +13.1 ps FF"
top-6-scan-constraints,top,a335666-dirty,7_detail,0.0,0.0,,,,,37174,"reset copy allowed, scan_en and crossings bounded on their own: shift setup -4048.8 -> +460.0 ps; 78 tie cells for 4872; nine chains, 5968 flops"
top-7-congestion,top,a335666-dirty,9_groute,0.0,0.0,10.6,96,,5940.9,39733,"routed tile view: no bank net buffered; channels 6 -> 9 um; SRAM M5 pitch 3.36 um; cuts M2 0.2 M3-M5 0.15 M6-M7 0.1; no slew repair on routes; first route 31606 -> 90 overflow, last 96 in 63 gcells"
top-8-clock-tree,top,a335666-dirty,8_cts,0.0,0.0,10.1,,,5808.7,38443,"SRAM gates ICGx4, a branch per bank column: SRAM clocks -12..+14 ps of the 50 ps lead; latency 204.5-428.5 ps SS routed; clock pin slew 72 ps"
top-9-route,top,a335666-dirty,11_finish,0.0,0.0,8.2,96,0,5940.9,39733,"drain pins off the notch obstruction: 268 -> 0 violations; port buffers; setup +87.3 ps SS, hold +27.5 SS +8.2 FF (flow); fill, GDS with tile merged, abstract with notch"
tile-11,tile,4cfb86b-dirty,10_finish,0.0,0.0,13.1,0,0,4260.6,27863,"whole sign-off: SIGNOFF PASS with --record (first run FAIL on record alone); setup +30.2 ps SS, hold +13.1 ps FF, drop 0.322%, 9.91 mW"
tile-12-scan-shift,tile,dcfd3a8-dirty,10_finish,,,,,,,,"scan shift in simulation: 4 chains of 1026 flops, even parity, PASS; off-by-one length FAIL as expected"
tile-12-scan-shift,top,dcfd3a8-dirty,11_finish,,,,,,,,"scan shift in simulation through the tiles: 9 chains, 64 to 4990 flops, PASS; RTL reset from X: control outputs known from 30 ns for 400 clk_reg cycles, PASS; check from 5 ns FAIL as expected"
top-10-flat-timing,top,dcfd3a8-dirty,flat,0.0,0.0,8.2,,,,,"flat timing of routed top with 8 routed tiles (one SPEF per level for both corners): setup +24.1 SS (inside tile5), +104.2 through tile pins; hold +27.5 SS +8.2 FF, +14.1 FF through tile pins, +17.6 FF at SRAM inputs; +200 ps uncertainty gave -175.9 and exit 1"
top-11-signoff,top,c04cefa-dirty,11_finish,0.0,0.0,3.4,2,0,5757.1,38997,"sign-off on the final layout: setup +103.1 ps, hold +3.4 ps; drc and lvs pass (stale pending rows); power and ir stop on the locked macro_mw; drop 1.51%/1.35% estimated; whole run on the layout before: 25 passed"
top-12-rtl,top,3c128f7,11_finish,0.0,0.0,5.3,3,0,5941.2,40247,"staging writer correction, grid of run 11: setup +34.0 ps SS (status counters), vis_tvalid to ready_q +45.7 ps, hold +5.3 ps FF; own drop analysis of run 11's database 1.51% VDD, FAIL over 1.5%"
top-12,top,3c128f7-dirty,11_finish,0.0,0.0,4.9,4,0,5930.6,40191,"SRAM straps on M5 at 1.68 um: own drop 1.12% VDD, 0.99% VSS at 357 mW; setup +13.7 ps SS (drain_tready to u_output_fifo.array_count), hold +22.9 SS, +4.9 FF; 90.4% RVT 3.1% SLVT"
top-12-flat-timing,top,3c128f7-dirty,flat,0.0,0.0,4.4,,,,,"flat timing of run 12 with the routed tile: setup +14.9 SS, +121.0 through tile pins; hold +22.9 SS, +4.4 FF (u_tile3 to a bank of slot 3)"
top-13-signoff,top,06346d2,11_finish,0.0,0.0,-1.9,4,0,5930.6,40191,"whole sign-off of run 12: FAIL slack (hold FF -1.9 ps, u_tile3 to a bank of slot 3; setup +11.4 ps), levels (tile run older than the staging writer); drc pass on the 1.68 um SRAM straps; power and ir stop on the locked macro_mw"
top-13,top,34bf630,12_finish,0.0,0.0,12.5,4,0,6083.4,42220,"hold stage on the routed top to 10 ps: 2,029 buffers, 3,782 nets rerouted, 0 router violations; sign-off setup +15.1 ps, hold +7.2 ps; 90.8% RVT 3.0% SLVT; own drop 1.12%/0.99%; flat setup +15.7 SS, hold +12.2 FF; scan shift and reset checks pass"
tile-13-signoff,tile,34bf630,10_finish,0.0,0.0,13.1,,0,4260.6,27863,"whole sign-off again, the staging writer having changed in the top bench that tests the tile: SIGNOFF PASS, 26 checks, figures of run 11"
top-13-whole,top,34bf630,12_finish,0.0,0.0,7.2,4,0,6083.4,42220,"whole sign-off of the repaired layout: 26 passed, levels failed on an older DRC-only tile run, power and ir open on the lock; --only levels passes once the tile macro names its whole run"
top-13-final,top,756d29b,12_finish,0.0,0.0,7.2,4,0,6083.4,42220,"whole sign-off of the repaired layout with the tile macro naming its whole run: SIGNOFF OPEN, 27 passed, power and ir open on the locked macro_mw; setup +15.1 ps, hold +7.2 ps"
tile-13-vt-recovery,tile,756d29b-dirty,eco,0.0,0.0,12.4,,0,,27863,"leakage recovery on the routed tile: RVT 48.8 to 75.7%, SLVT 15.3 to 7.5%, leakage at SS 385 to 255 uW; sign-off setup +18.7, hold +12.4; FAIL on record only (not yet recorded)"
top-14-vt-recovery,top,756d29b-dirty,eco,0.0,0.0,13.0,,0,,42220,"leakage recovery on the routed top with the tile's ECO views: RVT 90.8 to 95.4%, SLVT 3.0 to 1.4%, cell leakage at SS 280 to 183 uW; sign-off setup +11.5, hold +13.0; flat +14.0/+12.4; FAIL on power, ir (lock), levels and record"
tile-13-vt-recovery-record,tile,7457a97,eco,0.0,0.0,12.4,,0,,27863,"whole sign-off of the recovered tile with --record: SIGNOFF PASS, 27 checks"
top-14-vt-recovery-record,top,7457a97,eco,0.0,0.0,13.0,,0,,42220,"recorded whole sign-off of the recovered top: 27 passed, power and ir open on the lock, levels failed (tile report missing at start; --only levels passes alone)"
top-15-hold-on-rc,top,c08eb66-dirty,12_finish,0.0,0.0,7.0,,0,6029.9,41502,"hold stage on sign-off's extraction (OpenROAD) at a 5 ps margin: 1311 hold buffers on the routed wires; flow on that extraction setup +16.1, hold +7.0"
top-16-sram-lead-90,top,c08eb66-dirty,12_finish,0.0,0.0,10.0,3,0,5908.1,39629,"SRAM clock lead 50 to 90 ps: hold buffers 3836 to 1888; flow setup +34.6, hold +10.0; sign-off --only slack,electrical setup +31.0, hold +10.0"
top-17-no-crosstalk-buffers,top,a39a08f-dirty,12_finish,0.0,0.0,10.7,5,0,4847.9,30972,"router's crosstalk buffering off from global placement: cells 39629 to 30972; flow setup +45.6, hold +10.7; sign-off --only slack,electrical setup +48.8, hold +10.7"
top-17-eco,top,a39a08f-dirty,eco,0.0,0.0,12.2,,0,,30972,"leakage recovery on run 17: RVT 90.1 to 93.5%, SLVT 3.7 to 1.8%, cell leakage at SS 182.4 to 139.5 uW; flow setup +16.0, hold +12.2 on sign-off's extraction"
make-signoff-tile,tile,8e904b1,final,0.0,0.0,13.1,,0,4260.6,27863,"make signoff from a fresh clone: gridder_tile SIGNOFF PASS, 26 checks; setup +30.2, hold +13.1, 9.91 mW, drop 0.322%"
make-signoff-tile-eco,tile,8e904b1,eco,0.0,0.0,12.4,,0,4260.6,27863,"make signoff: gridder_tile_eco SIGNOFF PASS, 27 checks; setup +18.7, hold +12.4, 9.71 mW"
make-signoff-top,top,8e904b1,final,0.0,0.0,10.7,5,0,4847.9,30972,"make signoff: gridder SIGNOFF PASS, 28 checks; setup +48.8, hold +10.7, 273.8 mW, drop 1.044% VDD / 1.016% VSS"
make-signoff-top-eco,top,8e904b1,eco,0.0,0.0,12.2,,0,4847.9,30972,"make signoff: gridder_eco SIGNOFF PASS, 29 checks; setup +16.0, hold +12.2, 272.2 mW; own checks pass except flat timing of the recovered top at SS, -8.2 ps on scan_out[3] in func"
make-signoff-top-eco-2,top,cececdc,eco,0.0,0.0,12.2,,0,4847.9,30972,"recovery to the top's own 45.6 ps: gridder_eco SIGNOFF PASS, 29 checks, setup +46.7, hold +12.2, 272.2 mW; flat timing +15.2 / +12.2; RVT 92.7%, SLVT 2.0%"
make-signoff-2-tile,tile,03eb974,final,0.0,0.0,13.1,,0,4260.6,27863,"make signoff whole from a fresh clone: gridder_tile SIGNOFF PASS, 26 checks; setup +30.2, hold +13.1, 9.91 mW, drop 0.322%"
make-signoff-2-tile-eco,tile,03eb974,eco,0.0,0.0,12.4,,0,4260.6,27863,"make signoff: gridder_tile_eco SIGNOFF PASS, 27 checks; setup +18.7, hold +12.4, 9.71 mW, drop 0.321%"
make-signoff-2-top,top,03eb974,final,0.0,0.0,10.7,5,0,4847.9,30972,"make signoff: gridder SIGNOFF PASS, 28 checks; setup +48.8, hold +10.7, 273.8 mW, drop 1.044%"
make-signoff-2-top-eco,top,03eb974,eco,0.0,0.0,12.2,,0,4847.9,30972,"make signoff: gridder_eco SIGNOFF PASS, 29 checks; setup +46.7, hold +12.2, 272.2 mW, drop 1.043%; own checks all pass: flat +15.2 / +12.2, drop 1.12% / 0.99%, scan, reset, Vt; all 14 steps passed"
release-tile-eco,tile,edb6f83,eco,0.0,0.0,12.4,,0,4260.6,27863,"signoff run --release gridder_tile_eco: SIGNOFF PASS, 29 checks, lock and record pass; setup +18.7, hold +12.4, 9.71 mW"
release-top-eco,top,edb6f83,eco,0.0,0.0,12.2,,0,4847.9,30972,"signoff run --release gridder_eco: SIGNOFF PASS, 31 checks, lock and record pass; setup +46.7, hold +12.2, 272.2 mW, drop 1.043%"
tile-14-t7,tile,fbb3d37-dirty,10_finish,0.0,0.0,7.0,,0,,25392,"clock gates of up to 32 registers, placement keeps no buffers, hold buffer cells at 5 ps, chains by clock net, 4x/8x tree at 70 ps, synthesis at high effort; sign-off --only power 8.58 mW before recovery (9.91 in 1.0); core sized from the cells (58.752 x 117.72 um), later frozen"
top-19-B,top,46819f2-dirty,12_finish,0.0,0.0,10.4,,0,,31359,"top on tile t7 with 1.0's tree and gate groups, hold buffer cells, synthesis at high effort; die sized from the smaller tile, later frozen; own cells 11.04 mW before recovery (run A2)"
make-signoff-3-tile,tile,e934752,final,0.0,0.0,7.2,,0,,25264,"make signoff from a fresh clone, frozen outline and pins: gridder_tile SIGNOFF PASS, 26 checks; setup +32.5, hold +7.2, 8.654 mW, drop 0.259%"
make-signoff-3-tile-eco,tile,e934752,eco,0.0,0.0,10.2,,0,,25264,"make signoff: gridder_tile_eco SIGNOFF PASS, 27 checks; setup +20.5, hold +10.2, 8.415 mW (goal 8.74), drop 0.253%; 8.8% SLVT, 74.6% RVT"
make-signoff-3-top,top,e934752,final,0.0,0.0,10.6,,0,,31718,"make signoff: gridder SIGNOFF PASS, 28 checks; setup +57.8, hold +10.6, 263.7 mW of which own cells 11.2 mW, drop 1.101%"
release-1.1-tile-eco,tile,9711e12,eco,0.0,0.0,10.2,,0,,25264,"signoff run --release gridder_tile_eco: SIGNOFF PASS, 29 checks, lock and record pass; setup +20.5, hold +10.2, 8.415 mW"
make-signoff-3-top-eco,top,e934752,eco,0.0,0.0,11.7,,0,,31718,"make signoff: gridder_eco SIGNOFF PASS, 29 checks; setup +56.9, hold +11.7, 261.7 mW, own cells 11.16 mW (goal 10.15), drop 1.100%; own checks pass but scan-top, which failed in the tracer on a CKINV repeater (fixed in b22e030, then passed by hand)"
rebuild-e934752,both,e934752,handoff,,,,,,,,"fresh clone, empty build: make LEVEL=tile final final-views eco eco-views, make handoff; all 20 files equal doc/handoff.manifest"
drc-1-tile,tile,e934752,drc,,,,,0,,,"seeded DRC draws 1 and 2 plus the default draw on the recovered tile: 59 of 72 windows, every draw passed; 13 not run"
release-1.1-top-eco,top,5ea3e12,eco,0.0,0.0,11.7,,0,,31718,"signoff run --release gridder_eco: SIGNOFF PASS, 31 checks, lock, levels and record pass; setup +56.9, hold +11.7, 261.7 mW"
make-signoff-4,both,adaadd3,eco,0.0,0.0,10.2,,0,,25264,"make signoff on a fresh clone, cached layouts: all 15 steps passed; gridder_tile 27, gridder_tile_eco 28, gridder 29, gridder_eco 30 checks, all SIGNOFF PASS with lock; figures equal make-signoff-3; flat setup +15.4, hold +10.6; scan-top passes"
release-1.1-tile-eco-2,tile,492f045,eco,0.0,0.0,10.2,,0,,25264,"signoff run --release gridder_tile_eco after the passing make signoff: SIGNOFF PASS, 29 checks, lock and record pass; figures equal make-signoff-4"
release-1.1-top-eco-2,top,492f045,eco,0.0,0.0,11.7,,0,,31718,"signoff run --release gridder_eco after the passing make signoff: SIGNOFF PASS, 31 checks, lock, levels and record pass; figures equal make-signoff-4"
drc-1-tile-2,tile,a5bb996,drc,,,,,0,,,"seeded DRC draws 1 to 15 on the recovered tile: all 72 windows covered, the last at seed 15; every draw passed"
drc-1-top,top,1e3c464,drc,,,,,0,,,"seeded DRC draws 1 to 5 plus the default draw on the recovered top: 625 of the 1214 windows with layout, every draw passed; 589 not run"
ci-705cfe3,both,705cfe3,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: make ci 6 passed, 0 failed, 553 s"
tile-15-1,tile,2ce835c-dirty,5_global,,,,,,,,"spare groups fitted by single-site shifts past a list of fixed cells: all 18 tile groups placed; at the top the same fit found no room for a group between SRAM columns"
tile-15-2,tile,2ce835c,eco,0.0,0.0,9.0,,,,25607,"spares fitted to the free stretch nearest each centre: 18 groups, 252 cells, 25,355 others; recovered setup +15.3 ps, RVT 75.3%, SLVT 10.0% (flow's figures)"
top-22,top,2ce835c,eco,0.0,0.0,10.5,,,,32134,"23 spare groups, 322 cells, 31,812 others; routed setup +56.1 ps, recovered +48.8 ps, RVT 91.2%, SLVT 2.9% (flow's figures)"
top-23-1,top,fe79f18,saturated,-26.9,,29.1,,0,,32134,"STATUS.SATURATED from the count registers' QN: 37 spares, 81 nets; the tree's wire loads the count registers, whose paths into the counters miss"
top-23-2,top,fe79f18-dirty,saturated,-183.8,,29.1,,0,,32134,"one spare flop registers the OR of all 32 count inputs: 39 spares, 90 nets; slot 0's bits come late from the tile's pins and cross the die"
top-23-3,top,ee6a5c9,saturated,0.0,0.0,29.1,,0,,32134,"a spare flop for each slot's count inputs: 61 spares, 119 nets, setup +45.0 ps on sign-off's extraction; whole-top proof undecided after 2,427 s"
top-24,both,5a6e0b7,signoff,0.0,0.0,8.9,,0,,,"make signoff on a fresh clone: 17 steps passed in 2 h 18 min at SIGNOFF_JOBS=10; gridder_tile +29.5/+7.0 ps, gridder_tile_eco +19.4/+8.9 ps, gridder +54.5/+10.4 ps, gridder_eco +49.7/+10.5 ps; hand-off equal to the manifest"
release-1.2-tile-eco,tile,492318d,eco,0.0,0.0,8.9,,0,,25607,"signoff run --release gridder_tile_eco after the passing make signoff: SIGNOFF PASS, 29 checks, lock and record pass"
top-23-4,top,ee6a5c9,saturated,0.0,0.0,10.5,,0,,32134,"first sign-off of gridder_saturated: 28 passed; design fails on 14 bench runs (since folded to 12), electrical on 5 slews of long spare nets up to 0.462 ns; equiv, rtl, frozen, slack, drc and goals (0 cells added, removed, moved, resized; 255 nets rerouted) pass"
release-1.2-top-eco,top,edb74d3,eco,0.0,0.0,10.5,,0,,32134,"signoff run --release gridder_eco after the passing make signoff: SIGNOFF PASS, 31 checks, lock, levels and record pass"
top-25,top,d8657d1,saturated,0.0,0.0,10.5,,0,,32134,"attempt 4 of the metal change: planned on each spare's place, 52 spares (3 BUFx2), 101 nets; gridder_saturated SIGNOFF PASS, 30 checks, recorded; setup +45.9 ps, hold +10.5 ps, drop 1.050%, 177 nets rerouted, 0 cells added/removed/moved/resized; whole-top proof undecided after 2,042 s"
top-26,both,0498164,signoff,0.0,0.0,10.5,,0,,,"make signoff on a fresh clone: 27 steps passed in 3 h 42 min at SIGNOFF_JOBS=10; five configurations SIGNOFF PASS recorded (gridder_saturated 30 checks, +45.9/+10.5 ps); both manifests repeated; the checker's proof of the change a listed miss (undecided), passed since with the base's hints"
release-1.2.1,top,d955c65,saturated,0.0,0.0,10.5,,0,,32134,"signoff run --release gridder_saturated beside make signoff: SIGNOFF PASS, 31 checks, lock, levels and record pass"
top-27,top,34e7daf,eco,0.0,0.0,10.3,,0,,32494,"release 1.3 top laid out from its RTL (post cover of DRAIN_IDLE, STATUS.SATURATED in rtl/) on 1.2's floorplan, outline and pins with 1.2's tile; flow setup +53.9 ps SS after recovery, 26,404 synthesized cells, 2,431 hold buffers; routed top proved equivalent to rtl/"
top-28,both,50c8123,signoff,0.0,0.0,10.3,,0,,,"make signoff on a fresh clone: 19 steps passed in 1 h 5 min at SIGNOFF_JOBS=10 on layouts built from an empty folder by a first run of 34e7daf (stopped at the tile's bench, which read the locked bench); gridder_tile +29.5/+7.0 ps, gridder_tile_eco +19.4/+8.9 ps, gridder +50.0/+10.3 ps, gridder_eco +49.2/+10.3 ps; hand-off equal to the manifest"
release-1.3-tile-eco,tile,255e3b1,eco,0.0,0.0,8.9,,0,,25607,"signoff run --release gridder_tile_eco on a fresh clone built from an empty folder: SIGNOFF PASS, 29 checks, lock and record pass"
release-1.3-top-eco,top,255e3b1,eco,0.0,0.0,10.3,,0,,32494,"signoff run --release gridder_eco on the same clone: SIGNOFF PASS, 31 checks, lock, levels and record pass"
drc-3-top,top,255e3b1,drc,,,,,0,,,"seeded DRC draws 1 to 6, 41 to 43 and 61 to 63 plus make signoff's default draw on the 1.3 recovered top: 835 of the 1214 windows with layout, every draw passed; 379 not run"
