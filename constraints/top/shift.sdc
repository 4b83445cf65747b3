# ps and fF, the units of the ASAP7 libraries
set_units -time ps -capacitance fF

# clk_core and clk_reg at the tester's shift rate, still asynchronous
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# every port 4.5 ns each way on the clock of its logic, chain 8 and the
# register port on clk_reg
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[8]}]
set reg_out [get_ports {reg_ack reg_rdata* scan_out[8]}]
set core_in [get_ports {scan_en vis_tvalid vis_tdata* vis_tdest* vis_tlast drain_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {vis_tready drain_tvalid drain_tdata* drain_tdest* drain_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4500 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$reg -max 4500 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 4500 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# scan_en is static while the chains capture and changes only between
# shifts, which the tester paces at 10 ns. It enables the scan flops and
# clock gates of both clocks, so it is timed against each clock on its own,
# 4.5 ns each way like every other port of this mode. Its paths into one
# clock's flops are not crossings, so the bounds below do not reach them.
set_input_delay {*}$reg -max 4500 -add_delay [get_ports scan_en]
set_input_delay {*}$reg -min 0 -add_delay [get_ports scan_en]

# resets
# both resets are asynchronous at their pins and enter two-stage
# synchronizers. They are bounded to 889 ps from the pin as in func, and have
# no hold check.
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
