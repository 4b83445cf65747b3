include = "signoff/gridder_tile.limits.toml"
design = "designs/gridder_tile.json"

# the tile after leakage recovery: the routed tile with cells moved up in
# threshold, on the same places and wires
[files]
synth = "build/tile/1_synth.v"
def = "build/tile/eco/gridder_tile.def"
gds = "build/tile/eco/gridder_tile.gds"

[frozen]
start = "build/tile/final/gridder_tile.def"
keep = ["placement", "pins", "outline", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
reason = "the recovery only swaps cells between flavours of one footprint, so places, wires and the clock tree stay"

# the top's memories, which the top's bench that tests the tile holds
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/shift.sdc"]

# port budgets of the tile's constraints; the first entry that matches binds
[[timing.port]]
name = "bank_rd_data*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
