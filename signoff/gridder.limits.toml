kind = "block"
kit = "asap7"
cells = 32000
[limits]
ir_drop_pct = 1.5
[routing]
top_layer = "M7"
top_supply_layer = "M9"
[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram_256x64 = 0.9
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
[[timing.port]]
name = "vis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
[[goal]]
figure = "bench_mvis_per_s"
min = 562.0
[[goal]]
figure = "die_area_um2"
max = 143965.0
