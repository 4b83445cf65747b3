include = "signoff/gridder.limits.toml"
design = "designs/gridder_saturated.json"

# release 1.2.1: STATUS.SATURATED made in metal alone on the recovered top of
# 1.2, from its spare cells; the reference is the patched RTL, synthesized
[files]
synth = "build/top/saturated/synth/1_synth.v"
def = "build/top/saturated/gridder.def"
gds = "build/top/saturated/gridder.gds"

# M8 and M9 and the vias to them carry the power grid alone. The grid's
# straps on M1, M2, M5 and M7 are special nets, which the router leaves, but
# those layers carry signal wires too, which it may move round the changed
# nets.
[frozen]
start = "build/top/eco/gridder.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change of function: spare cells placed in 1.2 are joined by new wires on the signal layers, and no cell is added, removed, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "gridder_tile"
lef = "build/tile/eco/views/gridder_tile.lef"
gds = "build/tile/eco/gridder_tile.gds"
report = "build/signoff/tile-eco/report.json"
lib = { slow = "build/tile/eco/views/gridder_tile_slow.lib", fast = "build/tile/eco/views/gridder_tile_fast.lib", typical = "build/tile/eco/views/gridder_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

# ports that the locked budgets leave open in func: the chains shift only in
# shift, where the locked entry covers every port, and scan_out keeps
# nearly a whole cycle in func; the clocks and the asynchronous resets have a driver
# and no budget of their own
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# the register port ignores the byte address bits and takes the 18 low data
# bits, which hold every writable field and coefficient
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "by the interface, reg_addr[1:0] are ignored and writes take only reg_wdata[17:0]"

# scan inputs in func, where scan_en holds every scan flop on its functional
# input; the false setup path only keeps them from being timed at 0.889 ns
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan chain inputs into the tiles, static in functional operation since scan_en is 0 and no tile flop takes its scan input"

# register port, between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "request level of the four-phase handshake, into a two-stage synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack"]
reason = "acknowledge level of the four-phase handshake, into a two-stage synchronizer in clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_word", "u_reg_port.held_wdata"]
reason = "direction, address and write data, held from before the request rises until after the acknowledge is taken, captured in clk_core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
reason = "read data, held from before the acknowledge rises until the request falls, captured in clk_reg only behind the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in each clock at assertion and release; rst_core_n also clears its copy in clk_reg, u_reset_core_reg, at once"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "the reset pins as in func: the synchronizers and the copy of rst_core_n in clk_reg are off the chains, so shifting passes no reset"

# The block is fed at the chip's bumps on M9: 16 um bumps, one of each
# rail in every square of about 40 um (39.76 x 43.29 um), VDD a quarter and
# VSS three quarters of a step in from the die's lower left corner, none
# over the notch. Each source is a point on an M9 strap of the bump's rail
# that passes under the bump, at the bump's centre.
[power]
sources.VDD = [
  ["M9", 5.320, 10.778], ["M9", 11.800, 10.778], ["M9", 5.320, 53.888], ["M9", 11.800, 53.888],
  ["M9", 5.320, 96.998], ["M9", 11.800, 96.998], ["M9", 5.320, 140.108], ["M9", 11.800, 140.108],
  ["M9", 5.320, 183.218], ["M9", 11.800, 183.218], ["M9", 5.320, 226.328], ["M9", 11.800, 226.328],
  ["M9", 44.200, 10.778], ["M9", 50.680, 10.778], ["M9", 57.160, 10.778], ["M9", 44.200, 53.888],
  ["M9", 50.680, 53.888], ["M9", 57.160, 53.888], ["M9", 44.200, 96.998], ["M9", 50.680, 96.998],
  ["M9", 57.160, 96.998], ["M9", 44.200, 140.108], ["M9", 50.680, 140.108], ["M9", 57.160, 140.108],
  ["M9", 44.200, 183.218], ["M9", 50.680, 183.218], ["M9", 57.160, 183.218], ["M9", 44.200, 226.328],
  ["M9", 50.680, 226.328], ["M9", 57.160, 226.328], ["M9", 83.080, 10.778], ["M9", 89.560, 10.778],
  ["M9", 96.040, 10.778], ["M9", 83.080, 53.888], ["M9", 89.560, 53.888], ["M9", 96.040, 53.888],
  ["M9", 83.080, 96.998], ["M9", 89.560, 96.998], ["M9", 96.040, 96.998], ["M9", 83.080, 140.108],
  ["M9", 89.560, 140.108], ["M9", 96.040, 140.108], ["M9", 83.080, 183.218], ["M9", 89.560, 183.218],
  ["M9", 96.040, 183.218], ["M9", 83.080, 226.328], ["M9", 89.560, 226.328], ["M9", 96.040, 226.328],
  ["M9", 121.960, 10.778], ["M9", 128.440, 10.778], ["M9", 134.920, 10.778], ["M9", 121.960, 53.888],
  ["M9", 128.440, 53.888], ["M9", 134.920, 53.888], ["M9", 121.960, 96.998], ["M9", 128.440, 96.998],
  ["M9", 134.920, 96.998], ["M9", 121.960, 140.108], ["M9", 128.440, 140.108], ["M9", 134.920, 140.108],
  ["M9", 121.960, 183.218], ["M9", 128.440, 183.218], ["M9", 134.920, 183.218], ["M9", 121.960, 226.328],
  ["M9", 128.440, 226.328], ["M9", 134.920, 226.328], ["M9", 167.320, 10.778], ["M9", 173.800, 10.778],
  ["M9", 167.320, 53.888], ["M9", 173.800, 53.888], ["M9", 167.320, 96.998], ["M9", 173.800, 96.998],
  ["M9", 167.320, 140.108], ["M9", 173.800, 140.108], ["M9", 167.320, 183.218], ["M9", 173.800, 183.218],
  ["M9", 167.320, 226.328], ["M9", 173.800, 226.328], ["M9", 206.200, 10.778], ["M9", 212.680, 10.778],
  ["M9", 206.200, 53.888], ["M9", 212.680, 53.888], ["M9", 206.200, 96.998], ["M9", 212.680, 96.998],
  ["M9", 206.200, 140.108], ["M9", 212.680, 140.108], ["M9", 206.200, 183.218], ["M9", 212.680, 183.218],
  ["M9", 206.200, 226.328], ["M9", 212.680, 226.328], ["M9", 245.080, 10.778], ["M9", 251.560, 10.778],
  ["M9", 245.080, 53.888], ["M9", 251.560, 53.888], ["M9", 245.080, 96.998], ["M9", 251.560, 96.998],
  ["M9", 245.080, 140.108], ["M9", 251.560, 140.108], ["M9", 245.080, 183.218], ["M9", 251.560, 183.218],
  ["M9", 245.080, 226.328], ["M9", 251.560, 226.328], ["M9", 283.960, 10.778], ["M9", 290.440, 10.778],
  ["M9", 283.960, 53.888], ["M9", 290.440, 53.888], ["M9", 283.960, 96.998], ["M9", 290.440, 96.998],
  ["M9", 283.960, 140.108], ["M9", 290.440, 140.108], ["M9", 283.960, 183.218], ["M9", 290.440, 183.218],
  ["M9", 283.960, 226.328], ["M9", 290.440, 226.328], ["M9", 322.840, 140.108], ["M9", 329.320, 140.108],
  ["M9", 335.800, 140.108], ["M9", 322.840, 183.218], ["M9", 329.320, 183.218], ["M9", 335.800, 183.218],
  ["M9", 322.840, 226.328], ["M9", 329.320, 226.328], ["M9", 335.800, 226.328], ["M9", 361.720, 140.108],
  ["M9", 368.200, 140.108], ["M9", 374.680, 140.108], ["M9", 361.720, 183.218], ["M9", 368.200, 183.218],
  ["M9", 374.680, 183.218], ["M9", 361.720, 226.328], ["M9", 368.200, 226.328], ["M9", 374.680, 226.328],
  ["M9", 400.600, 140.108], ["M9", 407.080, 140.108], ["M9", 413.560, 140.108], ["M9", 400.600, 183.218],
  ["M9", 407.080, 183.218], ["M9", 413.560, 183.218], ["M9", 400.600, 226.328], ["M9", 407.080, 226.328],
  ["M9", 413.560, 226.328], ["M9", 439.480, 140.108], ["M9", 445.960, 140.108], ["M9", 452.440, 140.108],
  ["M9", 439.480, 183.218], ["M9", 445.960, 183.218], ["M9", 452.440, 183.218], ["M9", 439.480, 226.328],
  ["M9", 445.960, 226.328], ["M9", 452.440, 226.328], ["M9", 484.840, 140.108], ["M9", 491.320, 140.108],
  ["M9", 484.840, 183.218], ["M9", 491.320, 183.218], ["M9", 484.840, 226.328], ["M9", 491.320, 226.328],
  ["M9", 523.720, 140.108], ["M9", 530.200, 140.108], ["M9", 523.720, 183.218], ["M9", 530.200, 183.218],
  ["M9", 523.720, 226.328], ["M9", 530.200, 226.328],
]
sources.VSS = [
  ["M9", 28.000, 32.333], ["M9", 34.480, 32.333], ["M9", 28.000, 75.443], ["M9", 34.480, 75.443],
  ["M9", 28.000, 118.553], ["M9", 34.480, 118.553], ["M9", 28.000, 161.663], ["M9", 34.480, 161.663],
  ["M9", 28.000, 204.773], ["M9", 34.480, 204.773], ["M9", 28.000, 247.883], ["M9", 34.480, 247.883],
  ["M9", 66.880, 32.333], ["M9", 73.360, 32.333], ["M9", 66.880, 75.443], ["M9", 73.360, 75.443],
  ["M9", 66.880, 118.553], ["M9", 73.360, 118.553], ["M9", 66.880, 161.663], ["M9", 73.360, 161.663],
  ["M9", 66.880, 204.773], ["M9", 73.360, 204.773], ["M9", 66.880, 247.883], ["M9", 73.360, 247.883],
  ["M9", 105.760, 32.333], ["M9", 112.240, 32.333], ["M9", 105.760, 75.443], ["M9", 112.240, 75.443],
  ["M9", 105.760, 118.553], ["M9", 112.240, 118.553], ["M9", 105.760, 161.663], ["M9", 112.240, 161.663],
  ["M9", 105.760, 204.773], ["M9", 112.240, 204.773], ["M9", 105.760, 247.883], ["M9", 112.240, 247.883],
  ["M9", 144.640, 32.333], ["M9", 151.120, 32.333], ["M9", 144.640, 75.443], ["M9", 151.120, 75.443],
  ["M9", 144.640, 118.553], ["M9", 151.120, 118.553], ["M9", 144.640, 161.663], ["M9", 151.120, 161.663],
  ["M9", 144.640, 204.773], ["M9", 151.120, 204.773], ["M9", 144.640, 247.883], ["M9", 151.120, 247.883],
  ["M9", 183.520, 32.333], ["M9", 190.000, 32.333], ["M9", 196.480, 32.333], ["M9", 183.520, 75.443],
  ["M9", 190.000, 75.443], ["M9", 196.480, 75.443], ["M9", 183.520, 118.553], ["M9", 190.000, 118.553],
  ["M9", 196.480, 118.553], ["M9", 183.520, 161.663], ["M9", 190.000, 161.663], ["M9", 196.480, 161.663],
  ["M9", 183.520, 204.773], ["M9", 190.000, 204.773], ["M9", 196.480, 204.773], ["M9", 183.520, 247.883],
  ["M9", 190.000, 247.883], ["M9", 196.480, 247.883], ["M9", 222.400, 32.333], ["M9", 228.880, 32.333],
  ["M9", 235.360, 32.333], ["M9", 222.400, 75.443], ["M9", 228.880, 75.443], ["M9", 235.360, 75.443],
  ["M9", 222.400, 118.553], ["M9", 228.880, 118.553], ["M9", 235.360, 118.553], ["M9", 222.400, 161.663],
  ["M9", 228.880, 161.663], ["M9", 235.360, 161.663], ["M9", 222.400, 204.773], ["M9", 228.880, 204.773],
  ["M9", 235.360, 204.773], ["M9", 222.400, 247.883], ["M9", 228.880, 247.883], ["M9", 235.360, 247.883],
  ["M9", 261.280, 32.333], ["M9", 267.760, 32.333], ["M9", 274.240, 32.333], ["M9", 261.280, 75.443],
  ["M9", 267.760, 75.443], ["M9", 274.240, 75.443], ["M9", 261.280, 118.553], ["M9", 267.760, 118.553],
  ["M9", 274.240, 118.553], ["M9", 261.280, 161.663], ["M9", 267.760, 161.663], ["M9", 274.240, 161.663],
  ["M9", 261.280, 204.773], ["M9", 267.760, 204.773], ["M9", 274.240, 204.773], ["M9", 261.280, 247.883],
  ["M9", 267.760, 247.883], ["M9", 274.240, 247.883], ["M9", 300.160, 32.333], ["M9", 306.640, 32.333],
  ["M9", 313.120, 32.333], ["M9", 300.160, 75.443], ["M9", 306.640, 75.443], ["M9", 313.120, 75.443],
  ["M9", 300.160, 118.553], ["M9", 306.640, 118.553], ["M9", 313.120, 118.553], ["M9", 300.160, 161.663],
  ["M9", 306.640, 161.663], ["M9", 313.120, 161.663], ["M9", 300.160, 204.773], ["M9", 306.640, 204.773],
  ["M9", 313.120, 204.773], ["M9", 300.160, 247.883], ["M9", 306.640, 247.883], ["M9", 313.120, 247.883],
  ["M9", 345.520, 161.663], ["M9", 352.000, 161.663], ["M9", 345.520, 204.773], ["M9", 352.000, 204.773],
  ["M9", 345.520, 247.883], ["M9", 352.000, 247.883], ["M9", 384.400, 161.663], ["M9", 390.880, 161.663],
  ["M9", 384.400, 204.773], ["M9", 390.880, 204.773], ["M9", 384.400, 247.883], ["M9", 390.880, 247.883],
  ["M9", 423.280, 161.663], ["M9", 429.760, 161.663], ["M9", 423.280, 204.773], ["M9", 429.760, 204.773],
  ["M9", 423.280, 247.883], ["M9", 429.760, 247.883], ["M9", 462.160, 161.663], ["M9", 468.640, 161.663],
  ["M9", 475.120, 161.663], ["M9", 462.160, 204.773], ["M9", 468.640, 204.773], ["M9", 475.120, 204.773],
  ["M9", 462.160, 247.883], ["M9", 468.640, 247.883], ["M9", 475.120, 247.883], ["M9", 501.040, 161.663],
  ["M9", 507.520, 161.663], ["M9", 514.000, 161.663], ["M9", 501.040, 204.773], ["M9", 507.520, 204.773],
  ["M9", 514.000, 204.773], ["M9", 501.040, 247.883], ["M9", 507.520, 247.883], ["M9", 514.000, 247.883],
  ["M9", 539.920, 161.663], ["M9", 546.400, 161.663], ["M9", 552.880, 161.663], ["M9", 539.920, 204.773],
  ["M9", 546.400, 204.773], ["M9", 552.880, 204.773], ["M9", 539.920, 247.883], ["M9", 546.400, 247.883],
  ["M9", 552.880, 247.883],
]
