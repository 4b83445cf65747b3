include = "signoff/gridder_tile.limits.toml"
design = "designs/gridder_tile.json"

[files]
synth = "build/tile/synth/gridder_tile.v"
def = "build/tile/final/gridder_tile.def"
gds = "build/tile/final/gridder_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
