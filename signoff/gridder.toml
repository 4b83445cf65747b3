include = "signoff/gridder.limits.toml"
design = "designs/gridder.json"

[files]
synth = "build/top/synth/gridder.v"
def = "build/top/final/gridder.def"
gds = "build/top/final/gridder.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "gridder_tile"
lef = "build/tile/views/gridder_tile.lef"
gds = "build/tile/final/gridder_tile.gds"
lib = { slow = "build/tile/views/gridder_tile_slow.lib", fast = "build/tile/views/gridder_tile_fast.lib", typical = "build/tile/views/gridder_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in each clock at assertion and release"

# the specification's 1.2 mW per grid SRAM, for the macro that LANES = 4 uses
[power]
macro_mw.fakeregfile_64x64 = 1.2
