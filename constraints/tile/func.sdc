# ps and fF, the units of the ASAP7 libraries
set_units -time ps -capacitance fF

# clk_core
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# the chains are used only in shift mode, so scan_en is held low here
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# budgets count from the mean clock arrival at the tile's registers, so that
# they follow the tree once it is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# dispatch, configuration, drain handshake and reset
# these come from the top's flops next to the slot. The top keeps 400 ps for
# clock to output, the channel and its repeaters, and the tile 462 ps.
set from_top [get_ports {rst_core_n disp_valid disp_data* disp_last cfg_valid cfg_addr* cfg_data* free_valid free_copy}]
set_input_delay {*}$outside -max 400 $from_top
set_input_delay {*}$outside -min 0 $from_top

# credits, drain handshake and status
# every output leaves a flop. The top gets 600 ps for the channel and the
# register that takes the signal, and the tile 262 ps for clock to output.
set to_top [get_ports {disp_credit post_valid post_copy stat_vis stat_drop* stat_sat* idle}]
set_output_delay {*}$outside -max 600 $to_top
set_output_delay {*}$outside -min 0 $to_top

# bank read and write issue
# the bank switch is combinational on these, and the SRAM samples them
# 90 ps ahead of the tile's registers (the early SRAM clock), with 50 ps of
# setup. 600 ps leave the top 460 ps for the switch and the bank column.
set to_bank [get_ports {bank_rd_en* bank_rd_addr* bank_rd_copy bank_wr_en* bank_wr_addr* bank_wr_copy bank_wr_data*}]
set_output_delay {*}$outside -max 600 $to_bank
set_output_delay {*}$outside -min 0 $to_bank

# bank read data
# the SRAM launches 90 ps early and its view gives 218 ps, 240 ps with the
# 10% derate, so the data leave it at 150 ps. 350 ps leave the top 200 ps
# for the copy select and the channel, and the tile 512 ps to the flop
# behind its pin.
set from_bank [get_ports bank_rd_data*]
set_input_delay {*}$outside -max 350 $from_bank
set_input_delay {*}$outside -min 0 $from_bank

# scan
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# the chains shift only in shift mode, which times them at 10 ns. Here
# scan_in reaches only scan data pins and scan_out only shows the last flop
# of a chain, so their setup is left out. Hold stays, as the shift uses the
# same wires.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
