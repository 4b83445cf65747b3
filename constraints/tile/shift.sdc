# ps and fF, the units of the ASAP7 libraries
set_units -time ps -capacitance fF

# clk_core, at the tester's shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# every port, scan_en and the chains included, 4.5 ns each way
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
