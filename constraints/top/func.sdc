# ps and fF, the units of the ASAP7 libraries
set_units -time ps -capacitance fF

# clk_core and clk_reg, asynchronous to each other
create_clock -name clk_core -period 889 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# the chains are used only in shift mode, so scan_en is held low here
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their delays take 10% either way
set sram [get_lib_cells {*/fakeregfile_* */fakeram_*}]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# budgets count from the mean clock arrival at the registers of each clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# visibility stream, from the far network
set visibility_in [get_ports {vis_tvalid vis_tdata* vis_tdest* vis_tlast}]
set_input_delay {*}$core -max 445 $visibility_in
set_input_delay {*}$core -min 0 $visibility_in
set_output_delay {*}$core -max 445 [get_ports vis_tready]
set_output_delay {*}$core -min 0 [get_ports vis_tready]

# drain stream, to the adjacent FFT engine
set drain_out [get_ports {drain_tvalid drain_tdata* drain_tdest* drain_tlast}]
set_input_delay {*}$core -max 355 [get_ports drain_tready]
set_input_delay {*}$core -min 0 [get_ports drain_tready]
set_output_delay {*}$core -max 355 $drain_out
set_output_delay {*}$core -min 0 $drain_out

# register port
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg -max 4500 $register_in
set_input_delay {*}$reg -min 0 $register_in
set_output_delay {*}$reg -max 4500 $register_out
set_output_delay {*}$reg -min 0 $register_out

# scan: chains 0 to 7 run through the tiles on clk_core, chain 8 holds the
# clk_reg flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$reg -max 4500 [get_ports {scan_in[8]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[8]}]

# the chains shift only in shift mode, which times them at 10 ns. Here
# scan_in reaches only scan data pins, so its setup is left out. Hold stays,
# as the shift uses the same wires.
set_false_path -setup -from [get_ports scan_in*]

# scan_out shows the last flop of a chain, which only the shift mode uses.
# It keeps nearly the whole cycle here rather than an exception, because the
# top's chains are stitched after placement and an exception would match no
# path before that.
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$reg -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[8]}]

# resets
# both resets are asynchronous at their pins and enter two-stage
# synchronizers (the copy for clk_reg also at its clear pins). A zero input
# delay starts their paths at the pin, and each is bounded to one clk_core
# period from there, so that every first stage sees it within one cycle of
# the others. There is no hold check.
set resets [get_ports {rst_core_n rst_reg_n}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 889 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings between clk_core and clk_reg
# Each crossing of the register port is bounded on its own, from its
# launching flops to its first capturing flops, to one clk_core period. That
# is shorter than the latency of either synchronizer, so the held fields and
# the read data settle before the level that qualifies them is seen. The
# clocks are asynchronous, so these paths have no hold check. No other path
# crosses between the two clocks.

# request level into its clk_core synchronizer
set_max_delay 889 -ignore_clock_latency -from [get_cells u_reg_port.request*] \
  -to [get_cells u_reg_core.u_request_sync.stage_first*]
set_false_path -hold -from [get_cells u_reg_port.request*] -to [get_cells u_reg_core.u_request_sync.stage_first*]

# address, direction and write data, held while the request is high and
# taken in clk_core only behind the synchronized request
set_max_delay 889 -ignore_clock_latency -from [get_cells u_reg_port.held_*] -to [get_cells u_reg_core.access_*]
set_false_path -hold -from [get_cells u_reg_port.held_*] -to [get_cells u_reg_core.access_*]

# acknowledge level into its clk_reg synchronizer
set_max_delay 889 -ignore_clock_latency -from [get_cells u_reg_core.core_ack*] \
  -to [get_cells u_reg_port.u_ack_sync.stage_first*]
set_false_path -hold -from [get_cells u_reg_core.core_ack*] -to [get_cells u_reg_port.u_ack_sync.stage_first*]

# read data, held while the acknowledge is high and taken in clk_reg only
# behind the synchronized acknowledge
set_max_delay 889 -ignore_clock_latency -from [get_cells u_reg_core.core_rdata*] -to [get_cells u_reg_port.rdata*]
set_false_path -hold -from [get_cells u_reg_core.core_rdata*] -to [get_cells u_reg_port.rdata*]
